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

![Run 32 after detailed routing and the ECO: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_32_routed.png)

The picture is run 32's final layout (cells by kind, macros with their data faces in red); `runs/run_32_inner_corner.png` shows the inner corner. Run 32 is run 30's build folder up to the route stage (run 30: `make signoff NUM_CORES=8` in a clean clone of 8f20b75, whose RTL is the head's, with an empty build folder) with the ECO stage and the later steps of 8b1b4fb, the head's flow (record: `runs/run_30_parity_and_eco_guard.rst`). Its global route had no overflowing gcell, so there is no congestion map; the last one, with overflow, is run 15's. Run 29's pictures, on the RTL before the queue entry parity, stay in `runs/`.

## Results

The head of `main` changes the RTL, the constraints and the flow after run 32.
An error B of a malformed write now waits for the write's WLAST (CR38), the
PHY port budgets count from `clk` at the block's `clk` pin in `func` (CR39),
the handed-off SDCs load without the sign-off tools (CR40), and no scan chain
starts or ends on a gated register (CR41). Run 33 is `make signoff
NUM_CORES=8` in a clean clone with an empty build folder, in one `make` call
(record: `runs/run_33_wlast_and_pin_timing.rst`). In its clone the sign-off
command gave `SIGNOFF FAIL tomelloso_mc (not signed off): 25 passed; failed:
slack, record; open: clocks, electrical`. Setup (+0.0649 ns) and hold
(+0.0508 ns) are met in every mode and corner, with the PHY ports timed from
the pin, and port-register skew now passes; slack failed only because the
pending row of run 32 was still in place (since removed). Still open: 7 slew
pins and 1 capacitance pin at ss, clock slew 154.97 ps at tt on 2 pins, and
the record (`excepted_endpoints` 12,544 against 12,262 recorded; the record
was not renewed from run 33). Of our own checks, layout rules and the SRAM
pin check fail. The block is not signed off.

Rows that name run 33 are from it; the others are from run 32, on the RTL
and constraints before these changes (commit 53289d5).

The rows below name their run. Rows of run 29 are on the RTL and flow
before these changes (commit 0352a55, flow of 71a6c44), where run 29 gave
`SIGNOFF PASS` from this checkout with two of our own checks failing.
Figures that depend on the SRAM timing rest on the macros' typical-only
Liberty view and are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 33,000 standard cells and nine SRAMs | **missed**: 51,422 at `HEAD_DEPTH` 2, the smallest accepted depth, about 56% over, because most units came out well above their planned shares (plan, section Size by unit) | 33, 2c26a0d |
| utilization over the L | 46% at the start | 49.66% final (run 32: 49.48%) | 33 |
| slack after placement repair | 0 or better | +0.01 ns (ideal clocks); run 29: +0.02 | 30 |
| global route after the tree | no overflow | 0, 5.84 million um (run 29: 0, 5.63 million) | 30 |
| setup at global route | within 0.3 ns of zero (route gate) | -0.20 ns (run 29: 0.00) | 30 |
| detailed route without iteration bound | converges to no violation | 0 after 24 iterations (8 threads), 4.61 million um after the route stage's antenna rounds; run 29: 0 after 14 | 30 |
| antenna rounds after routing | no antenna net left | route stage 805, 124, 30, then 10 (run 30); ECO antenna rounds 11, 2, then 0, closing cycles 0, 2 then 0 (run 32) | 30; 32 |
| setup, sign-off | 0 or better in every mode and corner | +0.064944 ns worst (PHY ports from the `clk` pin); run 32: -0.006262 | 33 |
| hold, sign-off | 0 or better | +0.050839 ns worst; the 145 read-data inputs reach their flops through 4 to 7 buffers and delay cells that the hold repair added; run 32: +0.0095 | 33 |
| electrical | no slew or capacitance violation | **open**: 7 slew pins at ss (worst 2.082 ns), 5 at tt, 4 at ff, 1 capacitance pin at ss (609.7 fF); run 32: 4 slew pins | 33 |
| detailed route, sign-off | no violations, no open net | routing check passed | 33 |
| DRC and LVS | clean without waivers | both passed (SRAMs are the kit's black boxes) | 33 |
| antennas | none | none | 33 |
| structure | no multiple drivers, floating inputs or loops | passed | 32 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | port-register skew passes; **open**: clock slew 154.97 ps at tt on 2 of 8,692 pins; run 32: skew 0.544 ns | 33 |
| power and IR drop | reported; IR drop at most 3% per rail (plan) | 167.23 mW; ir check passed | 33 |
| sign-off command | SIGNOFF PASS | **not met**: in run 33's clone SIGNOFF FAIL, 25 passed, failed slack (stale pending row) and record, open clocks and electrical | 33 |
| gate-level bench | every run passes | 24 of 24 items | 33 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | RTL of 8d37748, `make own-rowhit` |
| mixed-direction bus busy | reported | 90.6% | `make test` on 8d37748, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | `make test` on 8d37748, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | `make test` on 8d37748, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30) and 100% (20 of 20 of control); survivor 22 is not caught | bench of 63627cf, `signoff run ... --only lock,design,bench,mutants,coverage`, and run 33 |
| coverage | 90% of lines and branches | 99.098% of lines, 98.126% of branches | bench of 63627cf |
| SRAM pin distances (own check) | every data and read pin within 120 um of its register | **fails**: 1 violation reported of 576 distances, longest 36.5 um (12 `din0` pins through ECO buffers), not traced; run 32: passed | 33 |
| clock trunk on met3 and met4 (own check) | no trunk wire below met3 outside pin access | **fails**: 903 segments below met3 on 209 trunk nets (longest 235.08 um) and 53 signal met4 shapes over reserved tracks; run 32: 1,683 on 323 | 33 |
| hand-off views | each read back by its consumer | 61 of 61 read-back checks pass | 32, `make handoff-views` |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,631.6 x 1,087 um | `flow/config.mk` |

## Status

Closed:

- the specification (`doc/`), the two Murphi models (`make model`), the RTL
  and the self-checking bench; every bench run passes, and coverage and
  mutants pass in `make test`. Survivor 22 (a constant in the bank tracker's
  ACT wait) is not caught; 106, also shown so, is caught
  by the queue parity bench;
- queue entry parity (CR35): bit 0 of an entry is its even-parity bit,
  checked as the refill lands the word and counted at 0x133; the queue
  parity bench inverts stored parity bits in the SRAM model and sees them
  counted, and fails on a copy whose check is cut;
- SRAM pins (own check): every SRAM data and read pin is within 120 um of
  its register on run 32's final layout (576 of 576, longest 36.8 um), the
  queue's `din0[0]` now from its write register (CR35). Synthesis merges the
  equal port-0 address and select registers of the four macros of a buffer
  (CR14);
- refresh interval (CR36): a tREFI written below the count already reached
  ends the interval at once; the `ring_reset` bench run lowers tREFI after a
  long interval and fails on the old comparison;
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
- routing: the detailed route converges without an iteration bound (runs 25,
  27, 29 and 30), and the sign-off command's routing, DRC, LVS, structure and
  antenna checks pass on the final layouts of runs 29 and 32 (run 25 had one
  antenna net);
  a net that still breaks a met1 rule with diodes on it gets its long met1
  guides lifted to met3 in the ECO's antenna rounds (CR34); diodes stay out
  of padding (CR21); reserved met4 tracks are obstructed over the die's full
  height for the detailed router;
- port-register skew (CR3): the sign-off check counts from the mean of all
  registers, which the late gated branches raise; after the tree, small
  gated branches are flattened, late gated port registers get a gate copy on
  a leaf, and early port registers move behind a buffer. Runs 23 to 29 pass
  it at every corner (run 25: 0.263 ns at ss; runs 28 and 29: 0.428 ns, a
  bank-tracker PHY register that the ECO left later); run 32 does not
  (0.544 ns at ss, see Open);
- gated registers (CR31): every clock gate drives its registers directly; a
  branch of more than 16 registers or wider than 100 um is cut into clusters
  of 8 within 80 um, each behind its own gate copy on a clkbuf_8 gate leaf at
  the level of the register leaves. The head registers, up to 1.31 ns after
  the mean at the tree stage in run 23, are at most 0.64 ns after it, and
  run 25 meets setup (+0.0637 ns) and hold (+0.0509 ns) at sign-off, and the
  clock slew limit at tt (137.33 ps worst, no pin over 150);
- the ECO after routing (CR23, CR24, CR27, CR28, CR30, CR32, CR33): repair
  at ss and ff on the kit's maximum and minimum RC extraction, the nets
  within 5% of the slew limit after `repair_design` (output ports included,
  from the checker's own list) repaired one by one with a 30% margin and cut
  at 400 um, every net then repaired again on the placement estimate once
  the new cells are legal (the SPEF has no parasitics for a new net), x1 and
  x2 buffers kept out of the repairs, each route in a session of its own,
  old guides given back to nets that the incremental global route sent
  round and a box around the pins of such a net whose pins moved (CR37), each database judged with `scan_en` at 0 as sign-off times func,
  the best round kept, a failing repair session ending the rounds, antenna
  rounds, then up to three closing cycles of repair and antenna rounds while
  anything is missed. On runs 28 and 29 it took setup at ss from -0.133 to +0.051 ns
  and slew pins from 918 to 0 on its own extraction, and the sign-off
  command finds no slew, capacitance or antenna violation;
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff
  (each in a session with only its corner loaded), SPEF at each corner,
  netlists with and without supplies, both SDCs and the PHY view, and reads
  each back with the tool that consumes it (integration notes, section
  Hand-off views). On run 32's database every view was built and all 61 read-back checks pass. What the read-back does not check (timing
  closure, LVS and DRC of the views, antenna data, pin access by the chip's
  router, the PHY view against the real PHY) is listed in the integration
  notes, section Hand-off views.

Open (`signoff/pending` holds a row for each, with its figures):

- Sign-off on run 33 (the head): 7 slew pins and 1 capacitance pin at ss,
  clock-pin slew 154.97 ps at tt on 2 pins, and the record, not renewed.
- Our own checks on run 33: the clock-trunk layer rule (CR25, five attempts
  recorded) and the SRAM pin check (1 violation reported, not traced).
- The size: 51,422 cells against about 33,000 (results table).
- The hand-off views were not built on run 33's final database, and no
  layout picture of run 33 was taken; the pictures are run 32's.
- The read buffer drops read data for 48 cycles after a core reset, which
  requires the fourth read cycle of a line within 50 cycles of its READ
  (integration notes).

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

Run 29 (`runs/run_29_clean_head.rst`) was `make signoff NUM_CORES=8` in a
clean clone of 0352a55 (the flow of 71a6c44: the gate clusters of CR31 and
the ECO stage of CR32 to CR34), with an empty build folder, one `make` call
and no stage run by hand. On its build, with the pending rows and record of
that time, `signoff run signoff/tomelloso_mc.toml` gave `SIGNOFF PASS
tomelloso_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults`
(and the same with `--release`), while our own layout-rule and SRAM-pin
checks failed, so the block was not signed off as a whole.

The head of `main` carries the RTL of 8f20b75 (CR35, CR36) and the ECO of
8b1b4fb (CR37). Its runs 30 to 32 are in
`runs/run_30_parity_and_eco_guard.rst`: run 32 is the head's RTL and flow,
but from run 30's route stage (the ECO stage and later steps run again), not
one `make signoff` from an empty build folder. `runs/signoff.csv` was
written again from run 32's build (`signoff run ... --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record`).
From this checkout on run 32's build, `signoff run signoff/tomelloso_mc.toml`
gives `SIGNOFF OPEN tomelloso_mc (not signed off): 27 passed; open: slack,
clocks, electrical; not applicable: frozen, rebuilt, levels, faults`. CI passed on commit 0c50b05 (`bash .ci/run` under `env -i` with an empty `HOME` in a clean clone: test 356 s, place 1,672 s, early 99 s, check-floorplan 9 s; 4 passed). Before that, CI passed on the tree of commit 2e5baee (`bash .ci/run` under
`env -i` with an empty `HOME` in a clean clone: test 251 s, place 1,278 s,
early 61 s, check-floorplan 7 s; 4 passed); the commits after it change the
ECO stage, which CI does not run, documents, the pending rows and the record,
and `make test` in a clean clone of 25e5d6b under `env -i` with an empty
`HOME` passed again (4 passed, lock not applicable in the clone).

Every row in `signoff/pending`, with its reason:

| row | reason |
|---|---|
| `tomelloso_mc:electrical` | run 33: 7 slew pins over 0.75 ns at ss (worst 2.082 ns), 5 at tt, 4 at ff, and 1 capacitance pin at ss; not traced |
| `tomelloso_mc:clocks` | run 33: clock-pin slew 154.97 ps at tt on 2 of 8,692 pins (at most 150); port-register skew passes |
| `own-rules` | run 33: 903 clock-trunk segments below met3 on 209 trunk nets (longest 235.08 um) and 53 signal met4 shapes over reserved tracks; five attempts recorded (CR25) |
| `own-sram-pins` | run 33: 1 violation reported of 576 distances, longest 36.5 um; not traced |

The record (`runs/signoff.csv`) is still run 32's and fails on run 33 (`excepted_endpoints` 12,544 against 12,262); it was not renewed. The comment above the initialisation wait in `tmc_bank_tracker.sv` says 16 cycles are longer than any programmable bank timer, which is not true for tRC or tRFC (the interface specification, section Resets, gives the rule).
