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

The block is not signed off. Run 13 (commit c465cbe) is still the last
`make signoff` that ended with a sign-off report; its detailed route was
bounded to five iterations, so its layout figures are those of a dirty route.
Run 19 (commit bd91c45) is the first `make signoff` on a clean checkout to
pass the route gate, with no overflow and -0.04 ns at global route, and its
detailed route converged to 0 violations. Its antenna rounds were still
running when these figures were written, so the ECO stage, the GDS and the
sign-off command have not run on it. Runs 16 and
18 stopped at the route gate. Figures that depend on the SRAM timing rest on
the macros' typical-only Liberty view and are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 50,000 planned (plan, section Size by unit) | 50,189 (nine SRAMs included, `HEAD_DEPTH` 2) | 15 to 18, fbab585 and later |
| utilization over the L | 46% at the start | 45.7% after global placement | CI, `make check-floorplan` |
| placed slack, ideal clocks | -0.63 ns or better at ss | +0.033 ns, no failing endpoint (timing-driven placement) | 19, bd91c45 |
| slack after the tree's repair | 0 or better | +0.061 ns, no failing endpoint, 132 hold buffers | 19 |
| global route after the tree | no overflow | 0, 5.63 million um; densest 100 um bin 0.48 | 19 |
| setup at global route | within 0.3 ns of zero (route gate) | -0.04 ns, TNS -0.04 ns | 19 |
| hold at global route | 0 or better | met (8 hold buffers) | 19 |
| detailed route without iteration bound | converges to no violation | 0 after 16 iterations (43 min, 7 threads), then 697 antenna nets; antenna rounds running at the stop | 19, route stage on 874d55a |
| antenna rounds after routing | no antenna net left | 503, 72, 9, then 3 nets left after three rounds, each route ending with 0 violations (run 18's route past the gate, a trial) | 18 by hand, 1ff2692 |
| setup, sign-off | 0 or better in every mode and corner | -5.08 ns at ss in func on a dirty route; met at tt and ff and in shift | 13, c465cbe |
| hold, sign-off | 0 or better | met at ss, tt and ff in both modes | 13 |
| detailed route, sign-off | no violations | 27,129 after five bounded iterations | 13 |
| antennas | none | 748 nets, no repair after routing | 13 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | 0.81 ns at ss, 221 ps at tt | 13 |
| sign-off command | SIGNOFF PASS | SIGNOFF FAIL; slack, electrical, clocks, antenna, routing, drc, lvs and structure fail and stand in `signoff/pending` | 13 |
| gate-level bench | every run passes | 24 of 24 items | 13 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | 13, `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | 13, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | CI on bd91c45, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | CI on bd91c45, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% and 95% | CI on bd91c45 |
| coverage | 90% of lines and branches | 99.08% of lines, 98.09% of branches | CI on bd91c45 |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um | `flow/config.mk` |

## Status

Closed:

- the specification (`doc/`), the two Murphi models (`make model`), the RTL
  and the self-checking bench; every bench run passes, and coverage and
  mutants pass in `make test`. Two surviving mutants are shown equivalent at
  the ports (design review, section Closure findings);
- RTL changes for closure: SRAM port-0 inputs from registers of their own at
  the pins, bucket levels reset to 0, assertions checked only with reset
  released, the slot owner taking a closed bank without credit;
- owner slots: ready is defined in the specification and every bench run
  fails on a ready owner that lost its slot;
- idle latency: the specification's tables give every case exactly (worst 11
  cycles, a read arriving in phase 1 with another row open), and the bench
  checks each case against them (DR15);
- the reference model numbers slots from the core reset release, with a grid
  check in every run and a frame-position check in `random_mix` (DR16);
- the floorplan for routing: logic spread at placement density 0.30 (CR18),
  macro top faces 1.3 um above a gcell line (CR19), halos, port registers at
  their pins, scan chains by band, timing-driven placement (CR20). Runs 18
  and 19 route globally after the tree without overflow, and run 19 passes
  the route gate at -0.04 ns (`runs/run_16_placement_density.rst`,
  `runs/run_19_timing_driven.rst`);
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff,
  SPEF at each corner, netlists with and without supplies, both SDCs and the
  PHY view, and reads each back with the tool that consumes it (integration
  notes, section Hand-off views). On run 13's database the read-back fails 13
  of 61 checks, each from a fault of that run (reserved-track shapes, scan-in
  nets, a GDS box over the notch), and the bad case fails as it should. On
  the clean route of the ECO trial on run 18 (GDS written with the present
  platform copy), the abstract stops on one met4 wire across a reserved track
  at the inner corner (x = 1,627 um, y = 1,089.6 um); written past it with
  `HANDOFF_TRACK_GATE=0`, all 61 read-back checks pass.

Open (`signoff/pending` holds run 13's figures for each):

- The ECO stage, antennas, DRC and LVS on a full run. Run 19 passed the
  route gate (timing-driven placement, CR20) and its detailed route
  converged; its antenna rounds were running at the stop, and its ECO, GDS
  and sign-off had not run. On run 18's route the ECO stage met three faults in turn, each fixed
  since and not yet through a full run: diodes in padded cells' padding
  (CR21), congested guides after its antenna repair (CR22), and a diode moved
  without new guides (`runs/run_19_timing_driven.rst`). With the fixes it ran
  to its end on that route, clean and without antenna nets, but setup at ss
  fell from -0.695 to -3.782 ns on nets that it rerouted after its repair
  (CR23): a second repair round is still to be written. The ECO stage writes
  its database even with violations left, so that the GDS and the sign-off
  command report on it.
- Clocks: port-register skew 0.81 ns at ss, clock slew 221 ps at tt (run 13).
  Branch `clock-trees` holds a post-tree step that brings early port
  registers to the mean and flattens small gated branches; on run 16's
  placement it left 2 of 876 port registers over 0.5 ns at ss and 142.6 ps of
  clock slew at tt, with setup -0.30 ns after the tree's repair. It is not on
  main and has not been through a full run.
- Clock trunk below met3 (1,785 segments in run 13): the detailed router
  ignores the global router's layer choice.
- Structure: the scan-in fix has not been through a full run.
- SRAM pins: synthesis merges the equal port-0 address and select registers of
  the four macros of a buffer (CR14).
- The read buffer drops read data for 48 cycles after a core reset, which
  requires a PHY read delay of at most 47 cycles (integration notes).
- Release 1.0 has not been made (below).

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
| `make handoff` | the flow to the GDS, then the hand-off views in `build/handoff` (GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, netlists, both modes' SDC, the PHY view) and their read-back |
| `make handoff-views` | the views and read-back from a finished run only (`BUILD` may name another run's folder) |
| `make handoff-check-case` | the read-back on the PHY view and on a bad copy of it, which must fail |
| `make signoff` | the sign-off command on the final layout, then our own checks (`make own-checks`) |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, fully enough to verify from
- `doc/integration.rst`: what the integrator must provide and enforce
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `runs/`: the run table and a record of each run that decided something

## Release 1.0

Not made. A release needs a `make signoff` from a clean checkout of the
release commit that passes the route gate and ends with a sign-off report,
the hand-off views built and read back from that run's database, and
`signoff run signoff/tomelloso_mc.toml --release` on it. No run since run 13
has reached the sign-off command, and every item of `signoff/pending` is
still open.
