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

![Run 34 after detailed routing, the ECO and the route fix: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_34_routed.png)

The picture is run 34's final layout (cells by kind, macros with their data faces in red); `runs/run_34_inner_corner.png` shows the inner corner. Run 34 is run 33's build folder through the ECO stage (run 33: `make signoff NUM_CORES=8` in a clean clone with an empty build folder, in one `make` call, on the head's RTL and constraints), then the route fix, the GDS and sign-off of abe4ae5 (records: `runs/run_33_wlast_and_pin_timing.rst`, `runs/run_34_route_fix.rst`). Its global route had no overflowing gcell, so there is no congestion map; the last one, with overflow, is run 15's. Earlier runs' pictures stay in `runs/`.

## Results

The head of `main` changes the RTL, the constraints and the flow after run 32.
An error B of a malformed write now waits for the write's WLAST (CR38), the
PHY port budgets count from `clk` at the block's `clk` pin in `func` (CR39),
the handed-off SDCs load without the sign-off tools (CR40), no scan chain
starts or ends on a gated register (CR41), and a route-fix stage after the
ECO mends the electrical and clock-slew misses that the ECO leaves (CR42).

Run 33 is `make signoff NUM_CORES=8` in a clean clone with an empty build
folder, in one `make` call, on the head's RTL and constraints. Its sign-off
left 7 slew pins and 1 capacitance pin at ss, 2 clock pins at 154.97 ps at
tt and a buffer on an SRAM read pin, all on nets and cells that ECO rounds
had made. Run 34 is run 33's build through the ECO stage (every earlier
stage's inputs unchanged) with the route fix of abe4ae5, the GDS and
sign-off. The route fix routed three detoured nets again in a box around
their pins, upsized one clock leaf driver and removed the read-pin buffer.
On run 34's build the sign-off command gave, in its clone with `--record`
(writing `runs/signoff.csv`), `SIGNOFF PASS tomelloso_mc: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record`, and from this
checkout at d097030 (the locked limits beside it, the record compared,
`signoff run signoff/tomelloso_mc.toml --out build/signoff/final_main -j 6`
with `build` linked to run 34's build folder) `SIGNOFF PASS tomelloso_mc: 30
passed; not applicable: frozen, rebuilt, levels, faults` (lock 2 of 2, record
22 of 22). Of our own checks, only the clock-trunk layer rule fails (CR25),
so the block as a whole is not signed off.

The commits after abe4ae5 change only a comment of `tmc_bank_tracker.sv`
(e45d8ad; synthesis of that tree gives run 33's `1_synth.odb` byte for
byte), the pending rows, the record and documents; both sign-off runs above
read the RTL with that comment. A clean `make signoff` of the
head's flow, with the route-fix stage in the chain, has not been run.

The rows below name their run. Rows of run 29 are on the RTL and flow
before these changes (commit 0352a55, flow of 71a6c44), where run 29 gave
`SIGNOFF PASS` from this checkout with two of our own checks failing.
Figures that depend on the SRAM timing rest on the macros' typical-only
Liberty view and are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 33,000 standard cells and nine SRAMs | **missed**: 51,422 at `HEAD_DEPTH` 2, the smallest accepted depth, about 56% over, because most units came out well above their planned shares (plan, section Size by unit) | 33, 2c26a0d |
| utilization over the L | 46% at the start | 49.66% final (run 32: 49.48%) | 34 |
| slack after placement repair | 0 or better | +0.14 ns (ideal clocks); run 30: +0.01 | 33 |
| global route after the tree | no overflow | 0, 5.85 million um (run 30: 0, 5.84 million) | 33 |
| setup at global route | within 0.3 ns of zero (route gate) | 0.00 ns (run 30: -0.20) | 33 |
| detailed route without iteration bound | converges to no violation | 0 after 26 iterations (8 threads, about 74 minutes); run 30: 0 after 24; final wire 4.61 million um (run 34) | 33; 34 |
| antenna rounds after routing | no antenna net left | route stage: 803, 115, then 20 nets found at its three rounds; ECO antenna rounds left 9, 2, then 0, closing cycles 0; route fix 0 | 33; 34 |
| setup, sign-off | 0 or better in every mode and corner | +0.064697 ns worst (PHY ports from the `clk` pin); run 32: -0.006262 | 34 |
| hold, sign-off | 0 or better | +0.048841 ns worst (ff); the 145 read-data inputs reach their flops through 4 to 7 buffers and delay cells that the hold repair added; run 32: +0.0095 | 34 |
| electrical | no slew or capacitance violation | none at any corner (worst slew 0.6893 ns at ss, an SRAM address pin); run 33: 7 slew pins and 1 capacitance pin at ss | 34 |
| detailed route, sign-off | no violations, no open net | routing check passed (0 of 63,521 nets open) | 34 |
| DRC and LVS | clean without waivers | both passed (SRAMs are the kit's black boxes) | 34 |
| antennas | none | none | 34 |
| structure | no multiple drivers, floating inputs or loops | passed | 34 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | port-register skew 0.4306 ns at ss; clock slew 148.14 ps worst at tt, no pin over; run 33: 154.97 ps on 2 pins | 34 |
| power and IR drop | reported; IR drop at most 3% per rail (plan) | 167.23 mW; 1.06 mV (0.059%) worst drop | 34 |
| sign-off command | SIGNOFF PASS | met: `SIGNOFF PASS`, 30 passed, from this checkout at d097030 on run 34's build; our own layout rule still fails (below) | 34 |
| gate-level bench | every run passes | 24 of 24 items | 34 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | RTL of 8d37748, `make own-rowhit` |
| mixed-direction bus busy | reported | 90.6% | `make test` on 8d37748, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | `make test` on 8d37748, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | `make test` on 8d37748, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30) and 100% (20 of 20 of control); survivor 22 is not caught | bench of 63627cf, `signoff run ... --only lock,design,bench,mutants,coverage`, and run 34 |
| coverage | 90% of lines and branches | 99.098% of lines, 98.126% of branches | bench of 63627cf |
| SRAM pin distances (own check) | every data and read pin within 120 um of its register, read pins captured without a buffer | passes: 576 of 576, longest 36.5 um; run 33: 1 violation, a buffer that an ECO round put on a read pin | 34 |
| clock trunk on met3 and met4 (own check) | no trunk wire below met3 outside pin access | **fails**: 905 segments below met3 on 209 trunk nets (longest 235.08 um) and 53 signal met4 shapes over reserved tracks; run 33: 903 | 34 |
| hand-off views | each read back by its consumer | 81 of 81 read-back checks pass, the handed-off SDCs' slack within 1 ps of the repository's | 34, `make handoff-views` |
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
  its register on run 34's final layout (576 of 576, longest 36.5 um), the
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
  antenna checks pass on the final layouts of runs 29, 32, 33 and 34 (run 25
  had one antenna net);
  a net that still breaks a met1 rule with diodes on it gets its long met1
  guides lifted to met3 in the ECO's antenna rounds (CR34); diodes stay out
  of padding (CR21); reserved met4 tracks are obstructed over the die's full
  height for the detailed router;
- port-register skew (CR3): the sign-off check counts from the mean of all
  registers, which the late gated branches raise; after the tree, small
  gated branches are flattened, late gated port registers get a gate copy on
  a leaf, and early port registers move behind a buffer. Runs 23 to 29 pass
  it at every corner (run 25: 0.263 ns at ss; runs 28 and 29: 0.428 ns, a
  bank-tracker PHY register that the ECO left later); run 32 did not
  (0.544 ns at ss, a gated register at a scan chain's end, CR41), and runs
  33 and 34 do (0.4306 ns at ss on run 34);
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
- the route fix after the ECO (CR42): on run 33 the ECO left 7 slew pins and
  1 capacitance pin at ss on three nets that its rounds had made and the
  incremental global route had sent round (3,034.6 um of wire for a half
  perimeter of 409.4 um on the worst), 2 clock pins at 154.97 ps at tt on a
  clkbuf_8 leaf driver, and a buffer on an SRAM read pin. The stage routes
  such nets again in a box around their pins, upsizes such leaf drivers to
  clkbuf_16, removes such buffers, and keeps its output only when it is no
  worse; on run 34 it left no slew, capacitance or clock-slew pin and the
  SRAM pin check passes;
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff
  (each in a session with only its corner loaded), SPEF at each corner,
  netlists with and without supplies, both SDCs and the PHY view, and reads
  each back with the tool that consumes it (integration notes, section
  Hand-off views). On run 34's database every view was built, the
  handed-off SDCs included, and all 81 read-back checks pass. What the read-back does not check (timing
  closure, LVS and DRC of the views, antenna data, pin access by the chip's
  router, the PHY view against the real PHY) is listed in the integration
  notes, section Hand-off views.

Open (`signoff/pending` holds the layer rule's row, with its figures):

- Our own clock-trunk layer rule (CR25, five attempts recorded): 905
  trunk segments below met3 and 53 signal met4 shapes over reserved tracks
  on run 34.
- The size: 51,422 cells against about 33,000 (results table).
- No clean `make signoff` has run the head's flow end to end with the route
  fix in the chain (run 34 restarted from run 33's ECO output). The ECO's
  detour guard still lets a net that a round makes be sent round; the
  route fix mends such a net only once it is over a limit (CR42). The
  route-fix stage and the ECO carry copies of the same guide procedures.
- Clock slew at tt is 148.14 ps worst on run 34, 1.86 ps under the limit;
  the route fix acts only on pins over it.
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
| `make detail-place`, `make cts`, `make grt`, `make route`, `make route-eco`, `make route-fix`, `make gds` | the later stages, each restarting from its saved database (`route-eco`: the ECO on the routed database; `route-fix`: the route fix after it) |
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

Runs 30 to 32 (`runs/run_30_parity_and_eco_guard.rst`) carried the RTL of
8f20b75 (CR35, CR36) and the ECO of 8b1b4fb (CR37); from this checkout on
run 32's build the sign-off command gave `SIGNOFF OPEN` (27 passed; open
slack, clocks, electrical). Runs 33 and 34 are described under Results;
`runs/signoff.csv` was written from run 34's build (`signoff run
signoff/tomelloso_mc.toml --record`, in run 34's clone at 6f792f5).

CI passed on commit d097030 (`bash .ci/run` under `env -i` with an empty
`HOME` in a clean clone, beside the sign-off run: test 326 s, place 1,805 s,
early 134 s, check-floorplan 13 s; 4 passed). The later commits change the
README and the run record only.

Every row in `signoff/pending`, with its reason:

| row | reason |
|---|---|
| `own-rules` | run 34: 905 clock-trunk segments below met3 on 209 trunk nets (longest 235.08 um) and 53 signal met4 shapes over reserved tracks; five attempts recorded (CR25) |

The sign-off command's own checks have no pending row.
