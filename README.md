# Tomelloso-MC

Tomelloso-MC is the bandwidth-reservation front end and data path of an SDRAM
controller. Sixteen clients reach it through one AXI4 slave port (128-bit data,
4-bit ID naming the client). Each client has a 32-entry command queue; all
sixteen queues sit in one 512x32 SRAM, and the oldest `HEAD_DEPTH` entries of
each client are held in flops. Sixteen token buckets and a 256-slot TDM frame
table grant one 64-byte line per four-cycle slot. A bank tracker prepares rows,
issues one SDRAM command per core cycle and handles refresh and initialisation.
Write and read data pass through two 64-line buffers, each of four 256x32 SRAMs,
with (72,64) SEC-DED on every 64-bit beat toward the PHY. Configuration arrives
over the chip's register ring. The block is one flat level on sky130hd at
80 MHz, in an L-shaped outline beside the SDRAM PHY's hard macro.

![Run 13 after detailed routing: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_13_routed.png)

The picture is run 13's final layout (cells by kind, macros with their data faces in red), from `make signoff` on a clean checkout of commit c465cbe. `runs/run_13_congestion.png` is its global-route overflow map and `runs/run_13_inner_corner.png` the inner corner.

## Results

Run 13 is the first `make signoff` to run end to end on a clean checkout
(commit c465cbe, `make signoff NUM_CORES=12`, 13:44 to 17:31 on one machine): synthesis,
placement, the tree, global and detailed routing, the GDS, the sign-off
command and our own checks, with no stage driven by hand
(`runs/run_13_end_to_end.rst`). Detailed routing is bounded to five
iterations and antenna repair after it is skipped, so the layout was
expected to be dirty, and the figures below are its misses. Bench, mutant and
coverage figures are from the same sign-off run. Of the later commits,
6eb7c3d changes the scan stitching (checked on a placed database only); the
others change only documents and the pending list. Figures that depend on the
SRAM timing rest on the macros' typical-only Liberty view and are estimates.

| target | requirement | measured (run 13 unless named) | source |
|---|---|---|---|
| cells after synthesis | about 33,000 (estimate), 66,000 in the locked limits | 49,695 (nine SRAMs included, `HEAD_DEPTH` 2) | flow's synthesis report |
| utilization over the L | 46% at the start | 45.7% after global placement (CI); 49.13% on the final layout (run 13) | `make check-floorplan`, `scripts/layout/utilization.tcl` |
| placed slack, ideal clocks | -0.63 ns or better at ss 1.60 V 100 C | -0.16 ns, TNS -2.46 ns | flow's post-placement repair |
| slack after the clock tree | 0 or better | -0.128 ns at the end of the post-tree repair; -1.76 ns, TNS -13.88 ns in the stage's final report | flow's tree stage |
| global route | no overflow | 2,164 after 30 iterations, 5.72 million um | congestion report |
| setup at global route | 0 or better | -1.045 ns after the repair (2 endpoints); -1.70 ns, TNS -21.63 ns after the last incremental route | flow's repair after global routing |
| setup, sign-off | 0 or better in every mode and corner | -5.08 ns at ss in func, 208 of 17,514 endpoints, TNS -110 ns; met at tt and ff and in shift | sign-off slack |
| hold, sign-off | 0 or better | met at ss, tt and ff in both modes | sign-off slack |
| detailed route | no violations | 27,129 after five iterations (21,427 shorts) | router's report |
| antennas | none | 748 nets (no repair after routing) | sign-off antenna |
| sign-off command | SIGNOFF PASS | not signed off. Run 13: SIGNOFF FAIL with 18 checks passing; slack, electrical, clocks, antenna, routing, drc, lvs and structure fail and are listed in `signoff/pending`; gatesim, levels and goals failed only on pending rows left from run 7, now removed, and record because `runs/signoff.csv` did not exist yet (written since) | sign-off command |
| gate-level bench | every run passes | 24 of 24 items (12 bench runs on each of the synthesized and final netlists, each from four start values) | sign-off gatesim |
| row-hit bus busy | at least 90% at every head depth | 98%; 98% at depths 2 to 6 | bench `rowhit_read`, `rowhit_write`; `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0 (seed 7 in the bench; 0 on seeds 1 to 400 of random_mix and slow_clients in an earlier session's runs on the same RTL) | bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30, one more proved equivalent), 90% (18 of 20, two more proved equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | 99.05% of lines, 98.04% of branches | sign-off coverage |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um (west edge on the router's grid) | `flow/config.mk` |

## Status

Closed (commits up to the one that carries this README):

- the specification (`doc/`), the two Murphi models (`make model`, all four
  runs pass), the whole RTL and the self-checking bench; every bench run
  passes, and coverage and mutants pass in CI (`make test` runs coverage);
- one `make signoff` end to end on a clean checkout (run 13), in which every
  check of the sign-off command and every own check has a verdict; the ones
  that fail stand in `signoff/pending` with run 13's figures;
- in run 13's sign-off: design, size, equiv, bench, coverage, mutants, rtl,
  crossings, grid, parasitics, corners, macros, placement, power, ir, sdc,
  constrained, exceptions and gatesim (24 of 24 items on both netlists) pass,
  and hold is met at every corner in both modes. `runs/signoff.csv` holds
  run 13's main figures, written afterwards by `signoff run --record` over
  bench, size, placement, routing, power, slack, exceptions, constrained and
  record on run 13's build; in that run the record check found the figures
  within 2% and failed only on its stale pending row, now removed; our own scan shift (nine chains), four-state reset, row-hit (98% at head depths 2 to 6) and utilization (49.13% over the L) checks pass on the final layout;
- the tree is built without the builder's latency balancing, which had put
  about 2 ns in front of the register tree and left the early clock gates'
  registers 1 to 1.6 ns ahead (run 11: -3.50 ns over 1,043 endpoints after
  the tree, against -0.28 ns without it);
- the AXI band stays at 150 um: 220 um gave 4,367 overflows at global route
  against 2,164 (runs 11 to 13);
- `make handoff` for the hand-off views; our own checks for `make signoff`
  (scan shift, four-state reset, row-hit at head depths 2 to 6, layout rules,
  utilization over the L, SRAM pin-to-flop distance), each shown failing on a
  bad input in `tests/cases/`. No clock-tree slew script is needed, because the
  SDC sets no clock-path transition limit.

RTL freeze: the RTL of commit 57aafc9, unchanged since, is frozen. The current
flow synthesizes it to 49,695 cells (nine SRAMs included) in a die of
3,260 x 2,174 um with a notch of 1,631.6 x 1,087 um, which gives 45.7%
utilization over the L after global placement. From here an RTL change needs a
reason from a report, the review or a failing test.

Open (each stands in `signoff/pending` or below; figures from run 13):

- Routing does not converge. Global routing overflows 2,164 times, over and
  above the first write-buffer macro: 21 of that macro's `din0` and `wmask`
  nets have drivers or wire buffers in the logic strip below it, and the gcell
  row just above the macros' top faces has no capacity. Detailed routing ends
  at 27,129 violations after five iterations, 10,814 of its 15,727 markers in
  the AXI band above that macro. The LVS shorts (247) and the 3,723 wires
  touching a 1 kbyte SRAM's inner met1 at its edge (those listed are on the
  first write-buffer macro) follow from it.
- Setup at ss in func: -5.08 ns over 208 endpoints, on nets that the router
  detoured through that band (a 1,201 fF `buf_16` net and an `o21ai_0` with a
  9.8 ns output slew); 2,606 pins over the slew limit and 46 over capacitance
  at ss. No timing repair runs after detailed routing.
- Clocks: port-register skew 0.81 ns at ss in func (limit 0.5, 484 of 876
  port registers); clock slew 221 ps at tt on 30 pins (limit 150); the clock
  gates' registers sit 0.39 to 1.45 ns off the median of the ungated ones.
- 748 antenna nets (repair after routing is skipped in this flow).
- The structure check fails on run 13's netlist: the scan-in port buffers
  drove the net that kept the port's name, so the written netlist shows 9
  scan_in ports with a second driver and 9 undriven pins. Commit 6eb7c3d
  fixes the stitching (checked on a placed database only); no full run has
  used it yet.
- Our own checks on the final layout: the layout rules fail on 1,785
  clock-trunk segments below met3 outside pin access (longest 45.2 um) and 6
  signal segments on reserved met4 tracks; the SRAM pin check fails on 292 of
  415 distances over 120 um (longest 1,291.5 um), 68 of them `din0` pins of
  the queue and the write buffer driven through logic, which needs an RTL
  change. The scan shift simulation passed on the netlist whose structure
  check failed, so it does not see a second driver on a scan input.
- The read buffer drops read data for 48 cycles after a core reset, which
  requires a PHY read delay of at most 47 cycles.
- Owners win about 14% of their own slots in `random_mix`; the rest is repaid
  from credit and the shortfall stays 0. The specification's reservation-limit
  budget assumes fewer owner losses.
- Found by probes and not yet explained: idle latency in some cases exceeds
  the specification's derivation tables while staying within 12 cycles; the
  regulator resets a bucket to 4 lines where the specification says 0, which
  the ports cannot show; on RTL started from random values
  (`+verilator+rand+reset+2`) an assertion in `tmc_bank_tracker.sv` fires at
  6 ns, before reset has acted. The reference model's frame alignment is a
  best fit and can sit up to about 44 slots off the real frames when owners
  win few of their slots.
- The planned size of 66,000 cells in the locked limits is read as the count
  of the flow's synthesis.

The design is not signed off.

## Tools

The build uses the tools installed on the machine: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the sky130A PDK (`sky130_fd_sc_hd`, `sky130_sram_macros`). `make
model` also needs Debian's `rumur`. `scripts/install_deps.sh` checks for the
tools and installs the Debian packages that the scripts use.

## Use

| command | what it does |
|---|---|
| `make test` | the README test command: `signoff run signoff/tomelloso_mc.toml --only lock,design,bench,mutants,coverage` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow through global placement; each stage saves its database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design and flow settings against the floorplan and scan targets |
| `make detail-place`, `make cts`, `make grt`, `make route`, `make gds` | the later stages, each restarting from its saved database |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty per corner, netlist, SPEF, both modes' SDC and the PHY view |
| `make signoff` | the sign-off command on the final layout, then our own checks (`make own-checks`) |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, fully enough to verify from
- `doc/integration.rst`: what the integrator must provide and enforce
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `runs/`: the run table and a record of each run that decided something
