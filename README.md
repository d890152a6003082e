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

![Run 23 after detailed routing and the ECO: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_23_routed.png)

The picture is run 23's final layout (cells by kind, macros with their data faces in red); `runs/run_23_inner_corner.png` shows the inner corner. Run 23 is `make signoff NUM_CORES=8` in a clean clone of commit 1ce50ec, run again after the clone was moved to a9207ec (an ECO fix, CR30). Its build folder held run 22's stages up to detailed placement, whose inputs are the same in both commits, and `make` reused them by their stamps; every later stage ran in run 23 (record: `runs/run_23_clock_trees_by_the_mean.rst`). Run 22 is the same flow as run 21, end to end from one clean clone of 411a920 with an empty build folder, and gave every figure of run 21 again (`runs/run_22_clean_reproduction.rst`). Run 23's global route had no overflowing gcell, so there is no congestion map; the last one, with overflow, is run 15's.

## Results

The figures below are run 23's unless a row says otherwise. The commits after
a9207ec change documents and records only.

The block is not signed off. With the pending rows and the record renewed
from run 23, the sign-off command gives `SIGNOFF OPEN`: slack, electrical and
clocks are open and listed in `signoff/pending`, and every other check passes
(see Release 1.0 for the runs that show it). Two of our own checks fail: the
layout rules (clock trunk below met3, met4 shapes over reserved tracks) and
the SRAM pin distances (one pin, tied to a constant). Figures that depend on
the SRAM timing rest on the macros' typical-only Liberty view and are
estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 50,000 planned (plan, section Size by unit) | 50,248 (nine SRAMs included, `HEAD_DEPTH` 2) | 23 (synthesis of run 22, 411a920) |
| utilization over the L | 46% at the start | 47.9% after global placement; 49.41% final | CI `make check-floorplan` on a9207ec; 23 |
| slack after placement repair | 0 or better | +0.02 ns (ideal clocks) | 22 |
| global route after the tree | no overflow | 0, 5.62 million um | 23, 1ce50ec |
| setup at global route | within 0.3 ns of zero (route gate) | 0.00 ns | 23 |
| detailed route without iteration bound | converges to no violation | 0 after 15 iterations (8 threads), 4.41 million um | 23 |
| antenna rounds after routing | no antenna net left | route stage 707, 113, then 29; ECO 34, 3, 2, then 0 | 23, a9207ec |
| setup, sign-off | 0 or better in every mode and corner | -0.024 ns at ss in func (2 endpoints, 0.027 ns in all); met at tt and ff and in shift | 23, a9207ec |
| hold, sign-off | 0 or better | +0.049 ns worst; met everywhere | 23 |
| electrical | no slew or capacitance violation | 47 slew pins at ss; none at tt or ff; no capacitance pin | 23 |
| detailed route, sign-off | no violations, no open net | routing check passed | 23 |
| DRC and LVS | clean without waivers | both passed (SRAMs are the kit's black boxes) | 23 |
| antennas | none | none | 23 |
| structure | no multiple drivers, floating inputs or loops | passed | 23 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | 0.251 ns, passed; 176.35 ps at tt on 4 pins | 23, 1ce50ec |
| power and IR drop | reported; IR drop at most 3% per rail (plan) | 163.98 mW; 1.06 mV (0.06%) | 23 |
| sign-off command | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical, clocks open; `--release`: see Release 1.0 | 23 |
| gate-level bench | every run passes | 24 of 24 items | 23 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | 23, `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | 23, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | 23, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | 23, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30) and 95% (19 of 20); survivors 22 and 106 | 23 |
| coverage | 90% of lines and branches | 99.08% of lines, 98.09% of branches | 23 |
| SRAM pin distances (own check) | every data and read pin within 120 um of its register | 573 of 574, longest 36.3 um; `din0[0]` of the queue is tied to 0 | 23 |
| clock trunk on met3 and met4 (own check) | no trunk wire below met3 outside pin access | 1,982 segments below met3 on 595 nets (longest 423.61 um) | 23 |
| hand-off views | each read back by its consumer | 61 of 61 read-back checks pass | 23, `make handoff-views` |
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
  their pins with the buffers between them and the SRAMs removed (CR26), scan
  chains by band, timing-driven placement (CR20);
- routing: run 23's detailed route converged without an iteration bound, and
  the sign-off command's routing, DRC, LVS, structure and antenna checks
  passed on the final layout; diodes stay out of padding (CR21); reserved met4
  tracks are obstructed over the die's full height for the detailed router;
- port-register skew (CR3): the sign-off check counts from the mean of all
  registers, which the late gated branches raise; after the tree, small
  gated branches are flattened, late gated port registers get a gate copy on
  a leaf, and early port registers move behind a buffer. Run 23: 0.251 ns
  against 0.862 ns (358 of 875 over) in runs 21 and 22;
- the ECO after routing (CR23, CR24, CR27, CR28, CR30): repair at ss and ff
  on the kit's maximum and minimum RC extraction, each route in a session of
  its own, old guides given back to nets that the incremental global route
  sent round, the best round kept, a failing repair session ending the
  rounds, antenna rounds at the end. On run 23 it took setup at ss from
  -0.471 to -0.152 ns and slew pins from 891 to 47 on its own extraction;
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff
  (each in a session with only its corner loaded), SPEF at each corner,
  netlists with and without supplies, both SDCs and the PHY view, and reads
  each back with the tool that consumes it (integration notes, section
  Hand-off views). On run 23's database every view was built and all 61
  read-back checks pass. What the read-back does not check (timing
  closure, LVS and DRC of the views, antenna data, pin access by the chip's
  router, the PHY view against the real PHY) is listed in the integration
  notes, section Hand-off views.

Open (`signoff/pending` holds run 23's figures for each):

- Slack: setup -0.024 ns at ss on 2 endpoints. The path starts at a head
  register 0.96 ns below its clock gate, in the builder's branch, and ends at
  a PHY register of the bank tracker (CR31).
- Electrical: 47 slew pins at ss, the worst (1.322 ns) on a net of a repair
  buffer of the ECO; the stage's fifth round stopped on a tool error (CR30),
  so round 4 was kept.
- Clocks: 176.35 ps of clock slew at tt on 4 configuration timing registers,
  whose gate drives them through a branch whose last buffer spans about
  730 um. Three trials of splitting such branches onto gate copies did not
  help (run 23 record).
- Clock trunk below met3 (own layout-rule check): 1,982 segments on 595
  trunk nets, more than run 22's 1,788, since the tree steps put sink pins on
  upper tree nets (CR31); the cause of the remaining segments is not
  settled (CR25); 46 signal met4 shapes over reserved tracks outside pin
  access.
- SRAM pins (own check): the queue's `din0[0]` is driven by a tie cell, bit 0
  of a queue entry being a constant 0; the check counts it as a pin without
  a register. Synthesis merges the equal port-0 address and select registers
  of the four macros of a buffer (CR14).
- The read buffer drops read data for 48 cycles after a core reset, which
  requires a PHY read delay of at most 47 cycles (integration notes).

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

Release 1.0 is made, and the block is **not signed off**. The release commit is
the commit that adds this section. Its flow inputs are those of commit
a9207ec, and the commits after a9207ec change documents, records and the
pending rows only.

- Run: run 23 (`runs/run_23_clock_trees_by_the_mean.rst`). It ran in a clean
  clone with no stage driven by hand, but not from an empty build folder in
  one call. Its stages up to detailed placement were reused by their stamps
  from run 22's build of 411a920, which has the same inputs for them. Its
  first `make signoff` on 1ce50ec stopped in the ECO stage (CR30), and the
  second, on a9207ec, ran the ECO stage and all later steps. A single `make
  signoff` from an empty build folder on the release commit has not been
  run. Run 22, which is such a run of the earlier flow (411a920), gave every
  figure of run 21 again.
- Hand-off views: `make handoff-views` on run 23's final database built
  every view, and all 61 read-back checks pass.
- `signoff run signoff/tomelloso_mc.toml` on run 23's build, with the pending
  rows and record of the release commit, gives `SIGNOFF OPEN tomelloso_mc
  (not signed off): 27 passed; open: slack, clocks, electrical`.
- `signoff run signoff/tomelloso_mc.toml --release` on the same build gives
  `SIGNOFF FAIL tomelloso_mc (not signed off): 27 passed; failed: slack,
  clocks, electrical`: under `--release`, an open item fails.
- CI (`bash .ci/run` in a clean clone with an empty `HOME`) passed on
  a9207ec: 4 passed (test 226 s, place 1,305 s, early 54 s,
  check-floorplan 6 s). The later commits change only documents, run
  records, `signoff/pending` and `runs/signoff.csv`.

Every row still in `signoff/pending`, with its reason:

| row | reason (run 23) |
|---|---|
| `tomelloso_mc:slack` | setup -0.024 ns at ss in func on 2 of 17,902 endpoints, from a head register 0.96 ns below its clock gate to a PHY register of the bank tracker; the head branches keep the tree builder's levels (CR31) |
| `tomelloso_mc:electrical` | 47 pins over the 0.75 ns slew limit at ss, none at tt or ff; worst 1.322 ns on a net of an ECO repair buffer; the ECO's fifth round stopped on a tool error (RSZ-0074, CR30) and round 4 was kept |
| `tomelloso_mc:clocks` | clock slew 176.35 ps at tt on 4 configuration timing registers, whose gate drives them through a builder branch whose last buffer spans about 730 um; port-register skew passes (0.251 ns) |
| `own-sram-pins` | the queue SRAM's `din0[0]` is driven by a tie cell, bit 0 of a queue entry being a constant 0; every other pin is within 36.3 um of its register |
| `own-rules` | 1,982 clock-trunk segments below met3 on 595 trunk nets (longest 423.61 um) and 46 signal met4 shapes over reserved tracks outside pin access (CR25, CR31) |
