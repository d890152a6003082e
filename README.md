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

![Placed block: write-buffer row and queue SRAM under the AXI band with the R stage above it, read buffer in the lower arm, PHY notch to the south-east](runs/placed.png)

The picture is the repaired placement of run 5 (RTL of commit 57aafc9, flow of
commit 060f919, see `runs/runs.rst`).

## Results

Bench figures are from `signoff run signoff/tomelloso_mc.toml --only lock,design,bench,goals`
on commit 57aafc9, mutants from `make test` in CI on commit 4eec292 (same RTL and bench),
coverage from `signoff run --only coverage` on commit 57aafc9. Flow figures are from run 5
(RTL of 57aafc9, flow of 060f919, eight threads, `runs/run_05_placement_and_tree.rst`)
and the global-route trials of run 4 (`runs/run_04_placement_and_route.rst`). Figures that
depend on the SRAM timing rest on the macros' typical-only Liberty view and are estimates.

| target | requirement | measured | source |
|---|---|---|---|
| placed slack, ideal clocks | -0.63 ns or better at ss 1.60 V 100 C | -0.04 ns, TNS -0.14 ns after the flow's placement repair (-1.32 ns before it) | run 5, `3_place` |
| slack after the clock tree | 0 or better | setup +0.03 ns, TNS 0, hold +0.05 ns (placement parasitics, slow and fast corners) | run 5, clock tree step |
| clock tree | one root on the notch edge, trunk on met3-met4 | SRAM clock pins within 0.15 ns of their flops (17 moved up the tree, 9 delayed); report skew 2.63 ns to a clock gate | run 5 |
| global route | no overflow | **not converged**: 84,667 overflow after 30 iterations at density 0.38, 80,391 at 0.25 | run 4 trials |
| row-hit bus busy | at least 90% at every head depth | 98% (reads and writes); 98% at depths 2 to 6 on 9154cc8 | bench `rowhit_read`, `rowhit_write`; `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0 (seed 7 in the bench; 0 on seeds 1 to 400 of random_mix and slow_clients) | bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30), 90% (18 of 20) | `make test`, CI on 4eec292 |
| coverage | 90% of lines and branches | 99.0% of lines, 98.0% of branches | `signoff run --only coverage`, 57aafc9 |
| cells after synthesis | about 33,000 (estimate); 66,000 in the locked limits | 62,473 at `HEAD_DEPTH` 2 (delay-mapped, nine SRAMs included) | run 5 |
| utilization over the L | 46% at the start | 48.30% after placement repair | run 5, `scripts/layout/utilization.tcl` |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um (west edge on the router's grid) | `flow/config.mk` |
| routing, GDS, IR drop, DRC, LVS | met | not reached | |

## Status

Closed (commits up to the one that carries this README):

- the specification (`doc/`), the two Murphi models (`make model`, all four
  runs pass; the slot-pipeline model now has the tracker's owed group and owner
  rule), the whole RTL and the self-checking bench; every bench run passes;
  coverage and mutants pass;
- placed slack at the slow corner: the R skid and output registers are moved
  above the north macro row after global placement (`flow/scripts/r_stage.tcl`),
  and detailed placement ends with the flow's timing repair;
- `structure` and `crossings` of the sign-off command pass on run 2's placed
  netlist, with every crossing and allowance listed in `signoff/tomelloso_mc.toml`;
- the flow through the clock tree on the L-shaped floorplan with the three
  manufacturability rules applied to a platform copy; our own clock hooks
  (`flow/scripts/clock.tcl`, `clock_post.tcl`), which now move late SRAM clock
  pins up the tree;
- our own checks for `make signoff`: the scan shift simulation (all nine
  chains shift on run 2's placed netlist), the four-state reset check (pass
  on 9154cc8), the row-hit figure at head depths 2 to 6 (98% at each on
  9154cc8), the layout rules, the utilization over the L and the SRAM
  pin-to-flop distance; each is shown failing on a bad input in `tests/cases/`.

Open (each stands in `signoff/pending` or below):

- Global routing has not converged on any placement (run 4: densities 0.25 to
  0.38 and routability-driven placement). Overflow is in the logic between the
  read buffer and the north row, mostly on met1 and met2, and more iterations
  push wires through the notch and over the SRAMs. Detailed routing, GDS and
  `make signoff` have not been run, so the RTL is not frozen.
- The SRAM pin check fails on run 5: the read buffer's `din0` pins are up to
  1,307.9 um from their launch flops, and 72 `din0` pins of the queue SRAM and
  write-buffer macros 0 and 1 have logic in front of them (`signoff/pending`).
  The design review's rule (DR9) names only the read data, which passes.
- The report's clock skew of 2.63 ns is measured to a clock gate; the skew at
  port registers, which sign-off judges, has not been measured.
- The read buffer drops read data for 48 cycles after a core reset, which
  requires a PHY read delay of at most 47 cycles. Counting the READs in flight
  would not need that limit.
- Owners now win about 14% of their own slots in `random_mix` (42% before
  57aafc9); the rest is repaid from credit and the shortfall stays 0. The
  specification's reservation-limit budget assumes fewer owner losses.
- Found by probes and not yet explained: `row_conflict` fails its frame count
  with `+seed=1` and `+seed=4` (the bench runs it without a seed); idle latency
  in some cases exceeds the specification's derivation tables while staying
  within 12 cycles; the regulator resets a bucket to 4 lines where the
  specification says 0, which the ports cannot show.
- Three mutants survive: two read as equivalent at the ports, and one (bank 0's
  deep-entry target hold) where either outcome meets the specification.
- The planned size of 66,000 cells in the locked limits is read as the
  delay-mapped count of the flow's synthesis, about twice the 33,000 estimate.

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
