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

![Routed block after run 7: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/routed.png)

The picture is the routed layout of run 7 (cells by kind, macros with their write faces in red; flow of commits fdcc57b to 76b5e1c, see `runs/runs.rst`).

## Results

The layout figures are from run 7, the first pass of the whole block through
routing, GDS and the sign-off command (`runs/run_07_first_full_pass.rst`). It
began as `make signoff` on a clean checkout of commit fdcc57b (RTL of commit
57aafc9), and its routing stages were driven stage by stage from commits
c617ce4 to 76b5e1c after the global route and antenna repair had to be changed
during the run, so it is not a single `make signoff`. Run 8 (commit a19a6a6
with the same route hooks) has the current synthesis and placement settings and
reached global routing with 2,138 overflows and -0.75 ns of setup slack after the flow's repair there (`runs/run_08_slow_cells_out.rst`). Bench, mutant and
coverage figures are from `make test` in CI on commit c617ce4. Figures that
depend on the SRAM timing rest on the macros' typical-only Liberty view and are
estimates.

| target | requirement | measured | source |
|---|---|---|---|
| cells after synthesis | about 33,000 (estimate), 66,000 in the locked limits | 42,027 (run 7), 49,695 with the current dont-use list (run 8), nine SRAMs included, `HEAD_DEPTH` 2 | runs 7, 8 |
| utilization over the L | 46% at the start | 45.7% after global placement (CI, c617ce4); 47.76% after placement repair (run 8) | `make check-floorplan`, `scripts/layout/utilization.tcl` |
| placed slack, ideal clocks | -0.63 ns or better at ss 1.60 V 100 C | -1.11 ns (run 7); **-0.001 ns** (run 8) | flow's post-placement repair |
| slack after the clock tree | 0 or better | -1.94 ns, TNS -242.9 ns (run 7); -0.23 ns, TNS -4.61 ns, hold +0.04 ns (run 8) | clock tree step, placement parasitics |
| global route | no overflow | 681 after 30 iterations (run 7), 2,138 (run 8), at the SRAM faces and in the AXI band; was 84,667 (run 4) | congestion report |
| setup after routing | 0 or better | -5.67 ns, TNS -2,206 ns (run 7, extracted, no repair after global routing) | flow's final report |
| detailed route | no violations | 11,141 after four iterations (7,706 shorts, 3,377 spacing; 8,465 on met1) | run 7 |
| antennas | none | 657 nets (no antenna repair in run 7) | run 7 |
| sign-off command | SIGNOFF PASS | not signed off. Of the checks that had reported when this README was written, 17 pass (among them equiv, structure, crossings, placement, grid, power, ir, corners, bench, coverage) and six fail (slack, electrical, clocks, antenna, routing, gatesim); drc, lvs, mutants, rtl, levels, goals, faults and record were still running | run 7 |
| row-hit bus busy | at least 90% at every head depth | 98%; 98% at depths 2 to 6 (own check on run 7's checkout) | bench `rowhit_read`, `rowhit_write`; `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0 (seed 7 in the bench; 0 on seeds 1 to 400 of random_mix and slow_clients) | bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30, one more proved equivalent), 90% (18 of 20, two more proved equivalent) | `make test`, CI on c617ce4 |
| coverage | 90% of lines and branches | 99.05% of lines, 98.04% of branches | `make test`, CI on c617ce4 |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um (west edge on the router's grid) | `flow/config.mk` |

## Status

Closed (commits up to the one that carries this README):

- the specification (`doc/`), the two Murphi models (`make model`, all four
  runs pass), the whole RTL and the self-checking bench; every bench run
  passes, and coverage and mutants pass in CI (`make test` now runs coverage);
- the cause of the global-route overflow of runs 3 to 5: the flow's area
  script mapped every wide select into two-input gates (62,473 cells, 4.53 m of
  half-perimeter). ABC's speed script with `mux4` and the four-input OR family
  kept out gives 49,695 cells that route with a few thousand overflows instead
  of tens of thousands (run 6, `runs/run_06_synthesis_mapping.rst`);
- placed slack on run 8 (-0.001 ns against -0.63 ns);
- a first pass of the whole block through detailed routing, GDS and the
  sign-off command (run 7), with the flow fixes it needed: global routing that
  tolerates congestion in every call, no antenna repair before detailed
  routing, the dont-use list in the post-placement repair (it had placed probe
  cells with met5 pins), and the notch's system obstructions released before
  the final DEF;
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

- No single `make signoff` has run end to end on a clean checkout: run 7's
  route stages were changed and driven stage by stage during the run, and run
  8 stopped after global routing when the session's time ran out.
- Setup timing after routing: -5.67 ns on run 7, whose flow skipped the
  repair after global routing; run 8 with that repair reached -0.75 ns at
  global route. The worst paths run from the AW registers in the AXI band to
  the heads' entries, and the band's clock arrives about 0.8 ns after the
  heads'.
- Global-route overflow at the SRAM pin faces: each pin is 1.06 um tall, and
  with the top edges 0.8 um above a gcell boundary every pin reaches into a
  gcell that the macro covers completely. The north row's W data also crosses
  the AXI band from the east pins to the first write-buffer macros. Both are
  floorplan changes for the next run.
- Run 7's detailed route stopped after four iterations with 11,141
  violations and no antenna repair (657 nets).
- Sign-off on run 7 (`signoff/pending`): setup -5.97 ns and hold -0.29 ns at
  ss in func; 3,910 pins over the slew limit; port-register skew 1.23 ns
  (limit 0.5); 657 antenna nets; 11,141 routing violations. The gate-level
  bench fails every run at cycle 104 on the synthesized netlist (a read of a
  line that no write made) while equivalence with the RTL passes, which is not
  yet explained. DRC, LVS and the remaining checks had not reported when this
  README was written.
- Our own checks on run 7: scan shift (nine chains), the four-state reset run,
  the row-hit figure (98% at depths 2 to 6) and utilization (48.71% over the L)
  pass; the layout rules fail on 2,550 clock-trunk segments below met3 and two
  signal segments on reserved met4 tracks, and the SRAM pin check on 240
  distances over 120 um (longest 1,175.7 um).
- The read buffer drops read data for 48 cycles after a core reset, which
  requires a PHY read delay of at most 47 cycles.
- Owners win about 14% of their own slots in `random_mix`; the rest is repaid
  from credit and the shortfall stays 0. The specification's reservation-limit
  budget assumes fewer owner losses.
- Found by probes and not yet explained: `row_conflict` fails its frame count
  with `+seed=1` and `+seed=4` (the bench runs it without a seed); idle latency
  in some cases exceeds the specification's derivation tables while staying
  within 12 cycles; the regulator resets a bucket to 4 lines where the
  specification says 0, which the ports cannot show.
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
