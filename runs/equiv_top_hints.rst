The top's proof and its hints
=============================

``make equiv-top`` proves the top's synthesized netlist (``top_synth``) and
its routed netlist (``top_place``, with ``scan_en`` at 0) equal to the RTL,
with the six banks as boxes compared at their pins. Synthesis writes its
inner stages, and the proof's driver hands them to the checker as hints, so
that the checker can follow the netlist through each step of synthesis.

Cause
-----

In the clean-clone release run at commit ``a7c6c41``, ``top_place`` ended
undecided after 532 s ("no relation between the registers was found", 677
registers of the reference unknown), and again after 598 s when run alone
on an idle machine. Other runs of the same job had decided in about 20 s.
Both top checks logged that the checker had left out the whole ladder of
stages, each for an instance of ``cal_bank`` that no stage defines (the
lines are in ``tools/equiv/excerpts.rst``, Top stages without the box).

Synthesis writes each stage of the top with ``cal_bank`` as a bare
instance, since the bank is a box there, and the checker leaves out any
stage that holds an undefined module. The top's proofs therefore searched
without hints, and whether that search finished within the budget depended
on the run. The bank has no box, so its ladder was always read.

Fix
---

The driver appends the box module, from the reference's own box file, to
every stage that instantiates it without defining it (23 of the top's
stages). It prints the checker's account of the hints and refuses an
equivalent verdict reached without the ladder (exit 8), and a missing or
empty stages folder is a setup failure rather than a proof without hints.
The job, its held inputs, its compare points and the cells it ignores are
unchanged.

Runs
----

On the released layouts of ``a7c6c41``, on a machine loaded by other runs
(load 8 to 11), both top checks read their ladder in six runs and decided
in 9 to 21 s. A copy of the driver without the box step gave an equivalent
verdict with "ladder left out", and the driver failed it with exit 8.

On the release 1.2 base (``runs/base_1_2.rst``), ``make equiv-top`` ran
once inside the whole ``make signoff`` at ``f47ac1a``, beside the top's
sign-off run, and then three times in a row on the same build:

.. list-table::
   :header-rows: 1

   * - Run
     - ``top_synth``
     - ``top_place``
     - Whole target
   * - In ``make signoff``
     - EQUIVALENT, 11 s
     - EQUIVALENT, 12 s
     - PASS
   * - 1
     - EQUIVALENT, 9 s
     - EQUIVALENT, 9.1 s
     - PASS, 25 s
   * - 2
     - EQUIVALENT, 8 s
     - EQUIVALENT, 10.1 s
     - PASS, 25 s
   * - 3
     - EQUIVALENT, 9 s
     - EQUIVALENT, 9.0 s
     - PASS, 25 s

In each check the checker reported that the ladder had served (the line
is in ``tools/equiv/excerpts.rst``).

``make equiv-top-selftest`` changes one gate of the routed top's netlist
and requires the proof to find it not equivalent. In the sign-off make it
passed: the changed netlist was found not equivalent in 53 s, with a
difference at ``coef_data[14]`` 111 cycles after reset.

Not checked
-----------

- The refusal rests on the checker's wording in its report's hints field.
  A later checker that words it otherwise still fails on a missing field,
  but not on new wording.
- The shift mode is not proved, as before.
