Run 22: run 21's flow from one commit, end to end
=================================================

Run 22 is ``make signoff NUM_CORES=11 SIGNOFF_JOBS=8`` in a clean clone of
commit 411a920 with an empty build folder, on a newly installed machine of the
same kind (``signoff`` 1.6d). Its flow inputs are those of run 21's ECO stage
(commit 36ae846): the commits between change documents and records only.
Unlike run 21, every stage ran from one commit in one ``make`` call, with no
stage reused from another build and none run by hand. It started at 16:07 and
ended at 18:37 (2 hours 30 minutes). From 17:05 it ran at a lower priority
(``nice`` 10) beside run 23.

Result
------

Every figure that run 21 recorded came out the same, as a fixed thread count
should give:

- placement repair +0.02 ns after global placement (12:57); clock tree 2:20,
  gated registers 0.496 to 1.556 ns off the ungated median (3.502 ns) at ss;
  global route 6:20 with no overflow, route gate ``PASS route_gate: global
  route overflow 0, setup WNS 0.00 ns at ss``; route stage 42:56 to no
  violation;
- the ECO stage's report line for line as in run 21 (setup at ss -0.348 ns
  before, -0.885, -0.121 and -0.097 ns after the three rounds, round 3 kept,
  antenna rounds 6 then 0 nets, -0.100 ns at the end, 57 slew and 2
  capacitance pins on its own extraction, ``route clean``);
- the sign-off command::

     SIGNOFF OPEN tomelloso_mc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

  with setup -0.10447 ns at ss in func (2 of 17,899 endpoints, 0.136 ns in
  all), 57 slew pins at ss, 18 at tt and 10 at ff, port-register skew
  0.86236 ns at ss (358 of 875 over) and 173.62 ps of clock slew at tt on 5
  pins, each under its pending row; DRC passed in 1,266 s;
- our own checks: scan shift, reset, row-hit depths and utilization (49.59%)
  pass; the layout rules (1,788 trunk segments below met3 on 731 nets, 45
  met4 shapes over reserved tracks) and the SRAM pin distances (the tied
  ``din0[0]`` of the queue) fail.

Run 22 shows that run 21's figures come from its committed files alone. Its
build folder seeded run 23 up to detailed placement.
