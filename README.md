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

![Run 21 after detailed routing and the ECO: queue SRAM and write-buffer row under the AXI band, read buffer in the lower arm, PHY notch to the south-east](runs/run_21_routed.png)

The picture is run 21's final layout (cells by kind, macros with their data faces in red); `runs/run_21_inner_corner.png` shows the inner corner. Run 21 is `make signoff NUM_CORES=11` in a clean clone of commit e02abd5 with an empty build folder; its ECO stage ran on commit 36ae846, which changes only the ECO script and the design review after e02abd5, and every earlier stage was reused by its stamp (record: `runs/run_21_eco_sessions.rst`). Its global route had no overflowing gcell, so there is no congestion map; the last one, with overflow, is run 15's.

## Results

The figures below are run 21's unless a row says otherwise. The commits after
36ae846 change documents and records only.

The block is not signed off. With the pending rows and the record renewed
from run 21 (commit 411a920), the sign-off command gives `SIGNOFF OPEN`:
slack, electrical and clocks are open and listed in `signoff/pending`, every
other check passes. Two of our own checks fail: the layout rules (clock trunk
below met3, met4 shapes over reserved tracks) and the SRAM pin distances (one
pin, tied to a constant). Figures that depend on the SRAM timing rest on the
macros' typical-only Liberty view and are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| cells after synthesis | about 50,000 planned (plan, section Size by unit) | 50,248 (nine SRAMs included, `HEAD_DEPTH` 2) | 21, e02abd5 |
| utilization over the L | 46% at the start | 47.9% after global placement; 49.59% final | CI `make check-floorplan` on 36ae846; 21 |
| slack after placement repair | 0 or better | +0.02 ns (ideal clocks) | 21 |
| global route after the tree | no overflow | 0, 5.62 million um | 21 |
| setup at global route | within 0.3 ns of zero (route gate) | 0.00 ns | 21 |
| detailed route without iteration bound | converges to no violation | 0 after 14 iterations (11 threads), 4.41 million um | 21 |
| antenna rounds after routing | no antenna net left | route stage 716, 125, 36, then 10; ECO 35, 6, then 0 | 21, 36ae846 |
| setup, sign-off | 0 or better in every mode and corner | -0.104 ns at ss in func (2 endpoints); met at tt and ff and in shift | 21, 36ae846 |
| hold, sign-off | 0 or better | +0.047 ns worst; met everywhere | 21 |
| electrical | no slew or capacitance violation | 57 slew pins at ss, 18 at tt, 10 at ff; 2 capacitance pins at ss, 1 at tt | 21 |
| detailed route, sign-off | no violations, no open net | routing check passed | 21 |
| DRC and LVS | clean without waivers | both passed (SRAMs are the kit's black boxes) | 21 |
| antennas | none | none | 21 |
| structure | no multiple drivers, floating inputs or loops | passed | 21 |
| clocks | port registers within 0.5 ns of the mean at every corner, clock slew at most 150 ps at tt | 0.862 ns at ss (358 of 875 over); 173.6 ps at tt on 5 pins | 21 |
| sign-off command | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical, clocks open; `--release`: see Release 1.0 | 21, 411a920 |
| gate-level bench | every run passes | 24 of 24 items | 21 |
| row-hit bus busy | at least 90% at every head depth | 98% at depths 2 to 6 | 21, `scripts/sim/rowhit_depths.py` |
| mixed-direction bus busy | reported | 90.6% | 21, bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles, every case equal to the specification's tables | 21, bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 0, counted over frames numbered from the reset release | 21, bench `random_mix` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30) and 95% (19 of 20); survivors 22 and 106 | 21 |
| coverage | 90% of lines and branches | 99.08% of lines, 98.09% of branches | 21 |
| SRAM pin distances (own check) | every data and read pin within 120 um of its register | 573 of 574, longest 36.3 um; `din0[0]` of the queue is tied to 0 | 21 |
| clock trunk on met3 and met4 (own check) | no trunk wire below met3 outside pin access | 1,788 segments below met3 (longest 111.49 um) | 21 |
| hand-off views | each read back by its consumer | 61 of 61 read-back checks pass | 21, `make handoff-views` |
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
- routing: run 21's detailed route converged without an iteration bound, and
  the sign-off command's routing, DRC, LVS, structure and antenna checks
  passed on the final layout; diodes stay out of padding (CR21); reserved met4
  tracks are obstructed over the die's full height for the detailed router;
- the ECO after routing (CR23, CR24, CR27, CR28): repair at ss and ff on the
  kit's maximum and minimum RC extraction, each route in a session of its own
  with a fresh start after a pin without access point, old guides given back
  to nets that the incremental global route sent round, the best round kept,
  antenna rounds at the end. On run 21 it took setup at ss from -0.348 to
  -0.100 ns and slew pins from 980 to 57 on its own extraction, which agreed
  with the sign-off command's to 5 ps;
- hand-off views: `make handoff` writes the GDS, our own abstract LEF (the L,
  reserved met4 tracks open, met5 supply pins), Liberty at ss, tt and ff,
  SPEF at each corner, netlists with and without supplies, both SDCs and the
  PHY view, and reads each back with the tool that consumes it (integration
  notes, section Hand-off views). On run 21's database every view was built
  and all 61 read-back checks pass.

Open (`signoff/pending` holds run 21's figures for each):

- Slack: setup -0.104 ns at ss on 2 endpoints. The path starts at a head
  register whose clock comes through the head's clock gate and branch at
  5.21 ns and ends at a PHY port register clocked at 3.20 ns; the ECO closed
  the rest of the data path. The cause is the clock tree (below).
- Electrical: 57 slew pins and 2 capacitance pins at ss, the worst on a net
  of 81 x 557 um that the ECO's last round gave a `clkbuf_1`; the stage stops
  after three rounds.
- Clocks: port-register skew 0.862 ns at ss and 173.6 ps of clock slew at tt.
  The gated registers come 0.50 to 1.56 ns after the median of the ungated
  ones. Branch `clock-trees` holds a post-tree step that brings early port
  registers to the mean and flattens small gated branches (on run 16's
  placement: 2 of 876 port registers over 0.5 ns, 142.6 ps at tt); it is not
  on main and has not been through a full run.
- Clock trunk below met3 (own layout-rule check): 1,788 segments on 731
  trunk nets. The global route keeps those nets on met3 and met4 outside their
  pin gcells (53 longer met1 or met2 guides on 12 nets), so the guides alone
  do not explain the count (CR25); 45 signal met4 shapes over reserved tracks
  outside pin access.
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

Not made. A release needs a `make signoff` from a clean checkout of the
release commit, no stage run by hand, the hand-off views built and read back
from that run's database, and `signoff run signoff/tomelloso_mc.toml
--release` on it. Run 20 reached the sign-off command, but its stages came
from three commits in one build folder, and its ECO stage stalled; the
release run is still to be made. Every row of `signoff/pending` is open.
