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

![Run 25 after detailed routing and the ECO: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_25_routed.png)

The picture is run 25's final layout (cells by kind, macros with their data faces in red); `runs/run_25_inner_corner.png` shows the inner corner. Run 25 is `make signoff NUM_CORES=8` in a clean clone of commit 5ad838b with an empty build folder; its ECO stage kept its input database (its judgement counted scan-enable paths that sign-off never times), so the clone was moved to 40d83cb, which changes only that judgement, and a second `make signoff` reused every stage up to the route stage by its stamps and ran the ECO stage, the GDS, the sign-off command and our own checks. No stage ran by hand (record: `runs/run_25_gates_at_their_registers.rst`). Run 24 is Release 1.0's single `make signoff` from an empty build folder (see Release 1.0). Run 25's global route had no overflowing gcell, so there is no congestion map; the last one, with overflow, is run 15's.

## Results

The figures below are run 25's, on the flow of commit 40d83cb, unless a row
says otherwise. The commits after 40d83cb change documents, records, the
pending rows and the Makefile's default kit root only.

The block is not signed off. With the pending rows and the record renewed
from run 25, the sign-off command gives `SIGNOFF OPEN`: electrical and
antenna are open and listed in `signoff/pending`, and every other check
passes, setup, hold and the clock checks among them. Two of our own checks
fail: the layout rules (clock trunk below met3, met4 shapes over reserved
tracks) and the SRAM pin distances (one pin, tied to a constant). Figures
that depend on the SRAM timing rest on the macros' typical-only Liberty view
and are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 50,000 planned (plan, section Size by unit) | 50,248 (nine SRAMs included, `HEAD_DEPTH` 2) | 25, 5ad838b |
| utilization over the L | 46% at the start | 47.9% after global placement; 49.35% final | CI `make check-floorplan` on the tree of 1e6d9eb; 25 |
| slack after placement repair | 0 or better | +0.02 ns (ideal clocks) | 25 (as 24) |
| global route after the tree | no overflow | 0, 5.63 million um | 25, 5ad838b |
| setup at global route | within 0.3 ns of zero (route gate) | 0.00 ns | 25 |
| detailed route without iteration bound | converges to no violation | 0 after 14 iterations (8 threads), 4.44 million um | 25 |
| antenna rounds after routing | no antenna net left | route stage 716, 126, 40, then 10; ECO 37, 6, 2, then 1 | 25, 40d83cb |
| setup, sign-off | 0 or better in every mode and corner | +0.0637 ns worst (ss, func); met everywhere | 25, 40d83cb |
| hold, sign-off | 0 or better | +0.0509 ns worst; met everywhere | 25 |
| electrical | no slew or capacitance violation | 12 slew pins at ss, 3 at tt, 3 at ff; 1 capacitance pin at ss | 25 |
| detailed route, sign-off | no violations, no open net | routing check passed | 25 |
| DRC and LVS | clean without waivers | both passed (SRAMs are the kit's black boxes) | 25 |
| antennas | none | 1 net (`u_axi_front.aw_size[0]`, met1 side-area ratio 456.89 against 400) | 25 |
| structure | no multiple drivers, floating inputs or loops | passed | 25 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | both passed: port-register skew 0.263 ns at ss; clock slew 137.33 ps at tt, no pin over 150 | 25, 5ad838b |
| power and IR drop | reported; IR drop at most 3% per rail (plan) | 166.24 mW; 1.06 mV (0.06%) | 25 |
| sign-off command | SIGNOFF PASS | SIGNOFF OPEN: electrical and antenna open | 25 |
| gate-level bench | every run passes | 24 of 24 items | 25 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | 25, `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | 25, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | 25, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | 25, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30) and 95% (19 of 20); survivors 22 and 106 | 25 |
| coverage | 90% of lines and branches | 99.08% of lines, 98.09% of branches | 25 |
| SRAM pin distances (own check) | every data and read pin within 120 um of its register | 573 of 574, longest 36.3 um; `din0[0]` of the queue is tied to 0 | 25 |
| clock trunk on met3 and met4 (own check) | no trunk wire below met3 outside pin access | 1,316 segments below met3 on 274 trunk nets (longest 132.57 um); run 24: 1,982 on 595 | 25 |
| hand-off views | each read back by its consumer | 61 of 61 read-back checks pass | 25, `make handoff-views` |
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
- routing: run 25's detailed route converged without an iteration bound, and
  the sign-off command's routing, DRC, LVS and structure checks passed on the
  final layout (the antenna check passed in runs 20 to 24 and fails on one
  net in run 25, see Open); diodes stay out of padding (CR21); reserved met4
  tracks are obstructed over the die's full height for the detailed router;
- port-register skew (CR3): the sign-off check counts from the mean of all
  registers, which the late gated branches raise; after the tree, small
  gated branches are flattened, late gated port registers get a gate copy on
  a leaf, and early port registers move behind a buffer. Runs 23 to 25 pass
  it at every corner (run 25: 0.263 ns at ss);
- gated registers (CR31): every clock gate drives its registers directly; a
  branch of more than 16 registers or wider than 100 um is cut into clusters
  of 8 within 80 um, each behind its own gate copy on a clkbuf_8 gate leaf at
  the level of the register leaves. The head registers, up to 1.31 ns after
  the mean at the tree stage in run 23, are at most 0.64 ns after it, and
  run 25 meets setup (+0.0637 ns) and hold (+0.0509 ns) at sign-off, and the
  clock slew limit at tt (137.33 ps worst, no pin over 150);
- the ECO after routing (CR23, CR24, CR27, CR28, CR30, CR32): repair at ss
  and ff on the kit's maximum and minimum RC extraction, the nets still over
  the slew limit after `repair_design` repaired one by one with a 30% margin,
  each route in a session of its own, old guides given back to nets that the
  incremental global route sent round, each database judged with `scan_en`
  at 0 as sign-off times func, the best round kept, a failing repair session
  ending the rounds, antenna rounds at the end. On run 25 it took setup at ss
  from -0.133 to +0.063 ns and slew pins from 918 to 12 on its own
  extraction;
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff
  (each in a session with only its corner loaded), SPEF at each corner,
  netlists with and without supplies, both SDCs and the PHY view, and reads
  each back with the tool that consumes it (integration notes, section
  Hand-off views). On run 25's database every view was built and all 61 read-back checks pass. What the read-back does not check (timing
  closure, LVS and DRC of the views, antenna data, pin access by the chip's
  router, the PHY view against the real PHY) is listed in the integration
  notes, section Hand-off views.

Open (`signoff/pending` holds run 25's figures for each):

- Electrical: 12 slew pins at ss and 3 each at tt and ff, and one
  capacitance pin at ss. The worst (2.29 ns at ss) is on a 621 um net that a
  clkbuf_1 of an ECO repair drives; the ECO's fourth round stopped on a tool
  error (CR30), so round 3 was kept, and its antenna rounds raised the slew
  pins from 7 to 12 with no repair after them.
- Antenna: one net, `u_axi_front.aw_size[0]` (met1 side-area ratio 456.89
  against 400), left after the ECO's three antenna rounds (6, 2, then 1).
  Runs 20 to 24 had none.
- Clock trunk below met3 (own layout-rule check): 1,316 segments below met3 outside pin access on 274 trunk nets, the longest 132.57 um (run 24: 1,982
  segments on 595 trunk nets). 155 trunk nets also clock registers
  directly; the clock buffers in front of early port registers, on leaf nets,
  make such nets, but they have not been counted net by net (CR31);
  the cause of the remaining segments is not settled (CR25); 47 signal
  met4 shapes over reserved tracks outside pin access.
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

Release 1.0 is commit bea6e5d (tag `release-1.0`), and the block is **not
signed off** in it. Its flow inputs are those of commit a9207ec. Its README
gives run 23's figures and names the pending rows of that run (slack, clocks
and electrical open).

- Run: run 24 (`runs/run_24_release_reproduction.rst`) is `make signoff
  NUM_CORES=8` in a clean clone of bea6e5d with an empty build folder, in one
  `make` call, with no stage driven by hand (2 hours 50 minutes). Every
  figure came out as in run 23, the run that the release commit's README
  names: the ECO report line for line, and every item of the sign-off
  report apart from file paths.
- Hand-off views: `make handoff-views` on run 24's final database built
  every view, and all 61 read-back checks pass.
- `signoff run signoff/tomelloso_mc.toml` in run 24 (bea6e5d's pending rows
  and record) gives `SIGNOFF OPEN tomelloso_mc (not signed off): 26 passed;
  open: slack, clocks, electrical` (the clone has no locked limits beside it,
  so lock is not applicable there; from this checkout it passes).
- `signoff run signoff/tomelloso_mc.toml --release` on run 24's build gives
  `SIGNOFF FAIL tomelloso_mc (not signed off): 26 passed; failed: slack,
  clocks, electrical`: under `--release`, an open item fails.
- CI passed on bea6e5d (`bash .ci/run` in a clean clone with an empty
  `HOME`: 4 passed).

Release 1.0's pending rows (run 23, the same figures in run 24): setup
-0.024 ns at ss on 2 endpoints from a head register below its clock gate
(CR31); 47 slew pins at ss, the ECO's fifth round having stopped on a tool
error (CR30); clock slew 176.35 ps at tt on 4 configuration timing registers;
and, for our own checks, the tied `din0[0]` of the queue SRAM and 1,982
clock-trunk segments below met3 with 46 met4 shapes over reserved tracks.

## After Release 1.0

The Results and Status above are run 25's, on the flow of commit 40d83cb
(the gate clusters of CR31 and the ECO changes of CR32). Commits 21aee0d,
2b9aeab and 71a6c44 change the ECO stage (CR33, CR34): new nets repaired on
the placement estimate, closing cycles after the antenna rounds, antenna
nets that diodes do not mend lifted to met3, output ports in the slew
repair, x1 and x2 buffers kept out of the repairs. Their trials on run 25's
route database, and runs 27 and 28, are in
`runs/run_27_closing_cycles.rst`; until those runs end, no figure above
comes from the head's ECO stage. A single `make signoff` from an empty build folder on
this flow has not been run: run 25 started from an empty build folder on
5ad838b and ran its ECO stage and later steps again on 40d83cb. CI passed on
the tree of commit 1e6d9eb (`env -i` with an empty `HOME` in a clean clone: test 231 s, place
1,196 s, early 68 s, check-floorplan 7 s); the later commits change
documents, run records, `signoff/pending`, `runs/signoff.csv` and the ECO
stage, which CI does not run.

`signoff run signoff/tomelloso_mc.toml` on run 25's build, with this
commit's pending rows and record, gives `SIGNOFF OPEN tomelloso_mc (not
signed off): 28 passed; open: antenna, electrical`, and `--release` gives
`SIGNOFF FAIL tomelloso_mc (not signed off): 28 passed; failed: antenna,
electrical`: under `--release`, an open item fails.

Every row still in `signoff/pending`, with its reason:

| row | reason (run 25) |
|---|---|
| `tomelloso_mc:electrical` | 12 pins over the 0.75 ns slew limit at ss and 3 each at tt and ff, 1 capacitance pin at ss; the worst (2.29 ns) on a 621 um net driven by a clkbuf_1 of an ECO repair; the ECO's fourth round stopped on a tool error (RSZ-0074, CR30), round 3 was kept, and the antenna rounds after it raised the slew pins from 7 to 12 |
| `tomelloso_mc:antenna` | 1 net, `u_axi_front.aw_size[0]`, met1 side-area ratio 456.89 against 400 at `_40849_/A_N`, left after the ECO's three antenna rounds (6, 2, 1); one attempt |
| `own-sram-pins` | the queue SRAM's `din0[0]` is driven by a tie cell, bit 0 of a queue entry being a constant 0; every other pin is within 36.3 um of its register |
| `own-rules` | 1,316 clock-trunk segments below met3 on 274 trunk nets (longest 132.57 um; runs 23 and 24: 1,982 on 595) and 47 signal met4 shapes over reserved tracks outside pin access (CR25, CR31) |
