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

![Run 10 after global routing: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_10_global_route.png)

The picture is run 10's database after global routing (cells by kind, macros with their data faces in red; `make signoff` on commit 5923f08, see `runs/runs.rst`). `runs/routed.png` is run 7's routed layout.

## Results

The only pass of the whole block through routing, GDS and the sign-off command
is still run 7 (`runs/run_07_first_full_pass.rst`), whose route stages were
driven stage by stage, so its layout figures describe a first pass only. Run
10 is `make signoff` on a clean checkout of the current flow (commit 4cb1b6a,
fast-forwarded to 5923f08 before the tree stage, which that commit alone
changes); it was stopped in detailed routing at 69,714 violations after the
second iteration (`runs/run_10_clean_signoff.rst`). Run 9 took run 8's tree through full
detailed routing and was stopped in its fifth iteration, at 34,513 violations after
the fourth (`runs/run_09_route_to_signoff.rst`).
Bench, mutant and coverage figures are from `make test` in CI on commit
e7bf3c2. Figures that depend on the SRAM timing rest on the macros'
typical-only Liberty view and are estimates.

| target | requirement | measured | source |
|---|---|---|---|
| cells after synthesis | about 33,000 (estimate), 66,000 in the locked limits | 49,695 (nine SRAMs included, `HEAD_DEPTH` 2) | runs 8, 10 |
| utilization over the L | 46% at the start | 45.7% after global placement (CI); 47.76% after placement repair (run 8) | `make check-floorplan`, `scripts/layout/utilization.tcl` |
| placed slack, ideal clocks | -0.63 ns or better at ss 1.60 V 100 C | -0.25 ns, TNS -4.67 ns (run 10) | flow's post-placement repair |
| slack after the clock tree | 0 or better | -0.11 ns, TNS -1.18 ns, hold +0.03 ns (run 10) | post-tree step, placement parasitics |
| global route | no overflow | 2,361 after 30 iterations (run 10); 2,138 (runs 8, 9) | congestion report |
| setup at global route | 0 or better | -0.634 ns, TNS -1.2 ns over 31 endpoints after the flow's repair (run 10) | flow's repair after global routing |
| setup after routing | 0 or better | -5.67 ns, TNS -2,206 ns (run 7, extracted, no repair after global routing) | flow's final report |
| detailed route | no violations | 11,141 after four iterations (run 7); 34,513 after four on run 8's denser placement (run 9, stopped) | runs 7, 9 |
| antennas | none | 657 nets (run 7, no antenna repair) | run 7 |
| sign-off command | SIGNOFF PASS | not signed off. On run 7: 19 checks pass (among them equiv, rtl, structure, crossings, placement, grid, power, ir, corners, bench, coverage, mutants); slack, electrical, clocks, antenna, routing, lvs and gatesim fail; drc, levels, goals, faults and record had not reported when the run was stopped | run 7 |
| gate-level bench | every run passes | 22 of 24 on run 7's netlists with the fixed bench; row_conflict from the second random start, fixed in the bench since and not rerun | `signoff run --only gatesim` |
| row-hit bus busy | at least 90% at every head depth | 98%; 98% at depths 2 to 6 (own check on run 7's checkout) | bench `rowhit_read`, `rowhit_write`; `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0 (seed 7 in the bench; 0 on seeds 1 to 400 of random_mix and slow_clients) | bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30, one more proved equivalent), 90% (18 of 20, two more proved equivalent) | `make test` |
| coverage | 90% of lines and branches | 99.05% of lines, 98.04% of branches | `make test` |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um (west edge on the router's grid) | `flow/config.mk` |

## Status

Closed (commits up to the one that carries this README):

- the specification (`doc/`), the two Murphi models (`make model`, all four
  runs pass), the whole RTL and the self-checking bench; every bench run
  passes, and coverage and mutants pass in CI (`make test` runs coverage);
- the cause of the global-route overflow of runs 3 to 5 (the flow's area
  script, run 6) and placed slack within its target (run 10: -0.25 ns against
  -0.63 ns);
- a first pass of the whole block through detailed routing, GDS and the
  sign-off command (run 7), with the flow fixes it needed;
- the gate-level bench's stop at cycle 104 on every netlist run: the bench's
  SDRAM model read a missing line with a `?:` on `exists()`, which Verilator
  evaluates by reading the array first and so adds the line with the run's
  random start value. Through the model's `peek()`, 22 of 24 gate-level items
  pass on run 7's netlists. The row_conflict window that failed the other two
  is lengthened to two whole frames of the longest kind;
- flow changes from runs 8 to 10: scan_mode held at 0 in the flow's SDC as in
  both sign-off modes (it had made the flow's worst paths), the SDC read again
  on global-route parasitics before the repair there, scan ports buffered
  after stitching, clock sinks split off tree nets that also drive buffers,
  the tree built from clkbuf_8 and clkbuf_16 only, and full detailed routing
  with antenna rounds;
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

Open (each stands in `signoff/pending` or below):

- No single `make signoff` has run end to end on a clean checkout. Run 10 is
  one, and it was stopped in detailed routing.
- Routing does not converge: run 9's detailed route stood at 34,513
  violations after four iterations on run 8's placement. The global-route
  overflow sits in the AXI band above the first write-buffer macro, where the
  R stage and the W data of the western macros meet, in the gcell row above
  the macros' top faces, and on about 30 nets that cross a macro. Run 10's
  record lists the floorplan and placement changes that follow.
- Setup after routing: run 10 reached -0.634 ns at global route after the
  repair, and one net there was rerouted over 2,874 um (-11.76 ns in the
  stage's report).
- Sign-off on run 7 (`signoff/pending`): setup -5.97 ns and hold -0.29 ns at
  ss in func; 3,910 pins over the slew limit; port-register skew 1.23 ns
  (limit 0.5); 657 antenna nets; 11,141 routing violations and the LVS shorts
  that follow from them. DRC, levels, goals, faults and record did not report.
- Our own checks on run 7: scan shift (nine chains), the four-state reset run,
  the row-hit figure (98% at depths 2 to 6) and utilization (48.71% over the L)
  pass; the layout rules fail on 2,550 clock-trunk segments below met3 (most
  on tree nets that also clocked registers, split from commit 4cb1b6a on) and
  two signal segments on reserved met4 tracks, and the SRAM pin check on 240
  distances over 120 um (longest 1,175.7 um), 120 of them din0 pins driven
  through logic, which needs an RTL change.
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
