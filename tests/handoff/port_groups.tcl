# Port groups, layouts and slack queries of the hand-off checks

set ::project_root [file normalize [file join [file dirname [info script]] .. ..]]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff: $name is not set" }
    return $::env($name)
}

proc need_file {file} {
    if {![file exists $file] || [file size $file] == 0} { error "handoff: $file is missing or empty" }
    return $file
}

# Top ports: group, direction, patterns. The scan controls are held by case
# analysis in the functional mode and carry no path.
set top_port_groups {
    tx       in  {tx_valid tx_data[*]}
    obs      in  {obs_valid obs_data[*]}
    coef     out {coef_valid coef_last coef_addr[*] coef_data[*]}
    apb_in   in  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
    apb_out  out {apb_prdata[*] apb_pready apb_pslverr irq}
    rst_n    in  {rst_n}
    presetn  in  {presetn}
    scan_in  in  {scan_in[*]}
    scan_out out {scan_out[*]}
}

# Bank ports. bank_id is tied at the top and crosses nothing.
set bank_port_groups {
    wr       in  {wr_en wr_addr[*] wr_ref[*] wr_obs[*]}
    rd       in  {rd_valid rd_clear rd_ref_addr[*] rd_obs_addr[*] rd_rot[*] rd_half}
    obs      out {obs_data[*] obs_valid[*]}
    xb       in  {xb_data[*] xb_valid[*]}
    tap_in   in  {tap_in[*]}
    tap_out  out {tap_out[*]}
    acc_sel  in  {acc_sel[*]}
    acc_out  out {acc_out[*]}
    cfg      in  {cfg_valid cfg_addr[*] cfg_data[*]}
    rst_n    in  {rst_n}
    scan_in  in  {scan_in[*]}
    scan_out out {scan_out[*]}
}

# Worst path of a query as {slack startpoint endpoint}, or an empty list
# where no path is constrained
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || [string is double -strict $slack] == 0} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Objects of a group: top ports, or the pins of every instance in instances
proc group_objects {patterns instances} {
    set objects {}
    foreach pattern $patterns {
        if {[llength $instances]} {
            foreach instance $instances { lappend objects {*}[get_pins -quiet $instance/$pattern] }
        } else {
            lappend objects {*}[get_ports -quiet $pattern]
        }
    }
    if {![llength $objects]} { error "handoff: no object matches $patterns" }
    return $objects
}

# Write one line a group and check, LABEL CORNER GROUP setup|hold SLACK
# START END, with "none" for the slack of a group without a constrained
# path. An input ends its paths at the group, an output starts them there.
proc write_group_slacks {out label corner groups {instances {}}} {
    foreach {group direction patterns} $groups {
        set objects [group_objects $patterns $instances]
        foreach {check side} {setup max hold min} {
            if {$direction eq "in"} {
                set query [expr {[llength $instances] ? [list -to $objects] : [list -from $objects]}]
            } else {
                set query [expr {[llength $instances] ? [list -through $objects] : [list -to $objects]}]
            }
            set worst [worst_path {*}$query -path_delay $side]
            if {[llength $worst]} {
                lassign $worst slack start end
                puts $out [format "%s %s %s %s %.2f %s %s" $label $corner $group $check $slack $start $end]
                puts [format "handoff: %s %s %-8s %-5s %8.2f ps  %s -> %s" $label $corner $group $check $slack $start $end]
            } else {
                puts $out "$label $corner $group $check none - -"
                puts [format "handoff: %s %s %-8s %-5s     none" $label $corner $group $check]
            }
        }
    }
}

# Read the routed top at one corner: the cells, the banks' view of that
# corner, the corner's parasitics and the functional constraints. The
# parasitics are read again after the constraints, whose loads they would
# otherwise miss.
proc read_routed_top {top bank_views corner sdc} {
    set ::env(IMD3CAL_BUILD) $top
    set ::env(IMD3CAL_BANK_LEF) [file join $bank_views cal_bank.lef]
    uplevel #0 [list source [file join $::project_root flow imd3cal common.tcl]]
    uplevel #0 [list source [file join $::project_root flow imd3cal timing.tcl]]
    read_db [need_file [file join $top final.odb]]
    foreach lib [asap7_liberty $corner $::flavours] { read_liberty $lib }
    read_liberty [need_file [file join $bank_views cal_bank_$corner.lib]]
    set spef [need_file [file join $top views imd3cal_$corner.spef]]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    read_spef $spef
    puts "handoff: routed top at $corner, parasitics $spef"
}

# Read the routed bank at one corner in the same way, with its SRAM's view
proc read_routed_bank {bank corner sdc} {
    uplevel #0 [list source [file join $::project_root flow cal_bank settings.tcl]]
    uplevel #0 [list source [file join $::project_root flow common layout.tcl]]
    read_db [need_file [file join $bank final.odb]]
    read_asap7_liberty $corner $::bank_flavours
    set spef [need_file [file join $bank views cal_bank_$corner.spef]]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    read_spef $spef
    puts "handoff: routed bank at $corner, parasitics $spef"
}
