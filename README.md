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

![Placed block: write-buffer row and queue SRAM under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/placed.png)

The picture is the detailed-placement database of run 2 (commit 383a1b5, see `runs/runs.rst`); run 3 spreads the logic further.

## Results

Bench figures are from `signoff run signoff/tomelloso_mc.toml --only lock,design,bench,goals`
on commit 9154cc8. Flow figures are from run 3 (RTL of commit ea08685, before the bank
tracker's credit order of 9154cc8; commit ccdad7f for the clock tree; seven threads;
`runs/run_03_clock_tree.rst`) and run 2 (commit 383a1b5). Figures that depend on the SRAM timing rest on the macros'
typical-only Liberty view and are estimates.

| target | requirement | measured | source |
|---|---|---|---|
| placed slack, ideal clocks | -0.63 ns or better at ss 1.60 V 100 C | -2.67 ns, TNS -124.0 ns, **not met** (run 2 at density 0.55: -0.83 ns) | run 3, detailed placement |
| slack after the clock tree | 0 or better | setup +0.05 ns, TNS 0, hold +0.04 ns (placement parasitics, slow and fast corners) | run 3b, clock tree step |
| clock tree | one root on the notch edge, trunk on met3-met4 | 5 to 6 levels, latency 1.9 to 4.2 ns, setup skew 2.58 ns (**too high** for port registers) | run 3b |
| global route | no overflow | **not converged**: run 3a stopped after 3 h; see `runs/runs.rst` for run 3b | run 3 |
| row-hit bus busy | at least 90% at every head depth | 98% (reads and writes) at depths 2 to 6 | bench `rowhit_read`, `rowhit_write`; `scripts/sim/rowhit_depths.py` on 9154cc8 |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0 (seed 7 in the bench; 0 on seeds 1 to 96) | bench `random_mix` |
| mutants caught | 85% general, 70% control | 60%, **not met**; 75% | `signoff run --only mutants`, commit 9154cc8 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.8% of branches | `signoff run --only coverage`, commit 9154cc8 |
| cells after synthesis | about 33,000 (estimate); 66,000 in the locked limits | 59,241 at `HEAD_DEPTH` 2 (delay-mapped) | run 3 |
| utilization over the L | 46% at the start | 45.7% after global placement, 48.5% after repair | run 2, `scripts/layout/utilization.tcl` |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,630 x 1,087 um | `flow/config.mk` |
| routing, GDS, IR drop, DRC, LVS | met | not reached | |

## Status

Closed (commits up to the one that carries this README):

- the specification (`doc/`), the two Murphi models (`make model`, all
  properties pass), the whole RTL and the self-checking bench; every bench run
  passes, with the reservation shortfall at 0 after the bank tracker's credit
  order (9154cc8); coverage passes;
- `structure` and `crossings` of the sign-off command pass on run 2's placed
  netlist, with every crossing and allowance listed in `signoff/tomelloso_mc.toml`;
- the flow through the clock tree on the L-shaped floorplan with the three
  manufacturability rules applied to a platform copy; our own clock hooks
  (`flow/scripts/clock.tcl`, `clock_post.tcl`);
- our own checks for `make signoff`: the scan shift simulation (all nine
  chains shift on run 2's placed netlist), the four-state reset check (pass
  on 9154cc8), the row-hit figure at head depths 2 to 6 (98% at each on
  9154cc8, 517 s), the layout rules, the
  utilization over the L and the SRAM pin-to-flop distance; each is shown
  failing on a bad input in `tests/cases/`.

Open (each stands in `signoff/pending` or below):

- Mutants run in CI since 9154cc8 and miss their bar: 60% of the 30 general
  mutants caught (85% needed), 75% of the 20 in control logic (70% needed,
  met). The twelve survivors (frame-table count, frame start, slot write
  decode and prefetch, a clock-gate input, a bucket debit, the tracker's ACT
  wait, target hold and owed test, the write-line done decode) need sharper
  bench checks.
- The slot-pipeline model (`model/`) still chooses row targets with credit
  first and has no owed group; it has not been brought in line with the bank
  tracker's order of 9154cc8.
- Placed slack -2.67 ns on the R output: the output select and its load enable
  are placed with the skid registers below the write-buffer row, while the
  output registers sit at the R pins above it. The skid must move to the AXI band.
- Clock skew of 2.58 ns; twelve SRAM clock pins 0.2 to 1.2 ns later than their flops.
- Global routing has not converged on any run; detailed routing, GDS and
  `make signoff` have not been run, so the RTL is not frozen.
- The SRAM pin check fails on the write side of the read buffer: its `din0`
  pins are 577 to 1,243 um from the decode flops by the PHY data path (run 2's
  placed database). The design review's rule (DR9) names only the read data.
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
| `make test` | the README test command: `signoff run signoff/tomelloso_mc.toml --only lock,design,bench,mutants` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow through global placement; each stage saves its database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design and flow settings against the floorplan and scan targets |
| `make detail-place`, `make cts`, `make grt`, `make route`, `make gds` | the later stages, each restarting from its saved database |
| `make signoff` | the sign-off command on the final layout, then our own checks (`make own-checks`) |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, fully enough to verify from
- `doc/integration.rst`: what the integrator must provide and enforce
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `runs/`: the run table and a record of each run that decided something
