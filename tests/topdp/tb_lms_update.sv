// LMS update unit bench

module tb_lms_update;

  localparam int MAX_CASES = 64;
  localparam int COEFS = 17;
  localparam int LATENCY_LIMIT = 30;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [543:0] coef_in;
  logic [5:0]   mu0;
  logic [5:0]   mu;
  logic [4:0]   acc_sel;
  logic [431:0] acc_out;
  logic         busy;
  logic         done;
  logic [543:0] coef_new;

  logic [15:0]  ctrl_mem [MAX_CASES];
  logic [543:0] coef_mem [MAX_CASES];
  logic [431:0] acc_mem [MAX_CASES*COEFS];
  logic [543:0] expect_mem [MAX_CASES];
  string folder;
  int cases;
  int current;
  int errors = 0;
  int latency;
  int worst_latency = 0;
  logic [4:0] sel_pin;
  logic [4:0] sel_mid;

  lms_update dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .coef_in  (coef_in),
    .mu0      (mu0),
    .mu       (mu),
    .acc_sel  (acc_sel),
    .acc_out  (acc_out),
    .busy     (busy),
    .done     (done),
    .coef_new (coef_new)
  );

  always #339 clk = !clk;

  // Model the banks' readout: pin register, then two stages to acc_out
  always_ff @(posedge clk) begin
    sel_pin <= acc_sel;
    sel_mid <= sel_pin;
    acc_out <= acc_mem[current*COEFS + int'(sel_mid)];
  end

  // Compare a finished set, coefficient by coefficient
  task automatic check_set(input int index);
    for (int k = 0; k < COEFS; k++) begin
      if (coef_new[k*32 +: 32] !== expect_mem[index][k*32 +: 32]) begin
        errors++;
        $error("tb_lms_update: case %0d coefficient %0d: got %08h, expected %08h",
               index, k, coef_new[k*32 +: 32], expect_mem[index][k*32 +: 32]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "tb_lms_update: +vectors=FOLDER is missing");
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      ctrl_mem[i] = 'x;
      expect_mem[i] = 'x;
    end
    $readmemh({folder, "/lms_ctrl.hex"}, ctrl_mem);
    $readmemh({folder, "/lms_coef.hex"}, coef_mem);
    $readmemh({folder, "/lms_acc.hex"}, acc_mem);
    $readmemh({folder, "/lms_expect.hex"}, expect_mem);
    cases = 0;
    while (cases < MAX_CASES && !$isunknown(ctrl_mem[cases])) begin
      cases++;
    end
    if (cases == 0 || $isunknown(expect_mem[cases-1]) || $isunknown(acc_mem[cases*COEFS-1])) begin
      $fatal(1, "tb_lms_update: vectors in %s are missing or short", folder);
    end
    $display("tb_lms_update: %0d cases", cases);

    // Reset, then check the control outputs
    current = 0;
    rst_n = 1'b0;
    start = 1'b0;
    coef_in = '0;
    {mu0, mu} = '0;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    // Stay idle for a while after reset
    repeat (40) begin
      if (done !== 1'b0 || busy !== 1'b0 || acc_sel !== 5'd0) begin
        errors++;
        $error("tb_lms_update: done, busy or acc_sel not 0 while idle after reset");
      end
      @(posedge clk);
      #2;
    end

    for (int index = 0; index < cases; index++) begin
      current = index;
      coef_in = coef_mem[index];
      mu0 = ctrl_mem[index][13:8];
      mu = ctrl_mem[index][5:0];
      start = 1'b1;
      @(posedge clk);
      #2;
      start = 1'b0;

      // Scramble the step sizes once sampled
      mu0 = ~mu0;
      mu = ~mu;

      // Follow acc_sel and wait for done
      latency = 1;
      while (done !== 1'b1 && latency < 4 * LATENCY_LIMIT) begin
        if (latency <= COEFS && acc_sel !== 5'(latency - 1)) begin
          errors++;
          $error("tb_lms_update: case %0d: acc_sel %0d in cycle %0d after start", index, acc_sel, latency);
        end
        if (latency > COEFS && acc_sel !== 5'd0) begin
          errors++;
          $error("tb_lms_update: case %0d: acc_sel %0d after the readout", index, acc_sel);
        end
        if (busy !== 1'b1) begin
          errors++;
          $error("tb_lms_update: case %0d: busy low in cycle %0d after start", index, latency);
        end
        @(posedge clk);
        #2;
        latency++;
      end
      if (done !== 1'b1) begin
        $fatal(1, "tb_lms_update: case %0d: no done", index);
      end
      if (busy !== 1'b0) begin
        errors++;
        $error("tb_lms_update: case %0d: busy still high with done", index);
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      check_set(index);

      @(posedge clk);
      #2;
      if (done !== 1'b0 || busy !== 1'b0 || acc_sel !== 5'd0) begin
        errors++;
        $error("tb_lms_update: case %0d: done longer than a cycle, or busy or acc_sel not back at 0", index);
      end
      check_set(index);
      $display("tb_lms_update: case %0d done %0d cycles after start, %0d errors so far", index, latency, errors);

      // Leave a gap after some cases, start at once after others
      repeat (index % 3) @(posedge clk);
      #2;
    end

    if (worst_latency > LATENCY_LIMIT) begin
      errors++;
      $error("tb_lms_update: done came %0d cycles after start", worst_latency);
    end
    if (errors != 0) begin
      $fatal(1, "tb_lms_update: FAIL, %0d errors", errors);
    end
    $display("tb_lms_update: PASS, %0d cases, done %0d cycles after start", cases, worst_latency);
    $finish;
  end

endmodule
