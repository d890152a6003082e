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

The picture is the detailed-placement database of run 2 (commit 383a1b5, see `runs/runs.rst`).

## Results

All figures below come from commit 383a1b5, whose RTL, bench and flow are
those of d09bccb (which adds port budgets for the early sign-off). The bench figures are from
`signoff run signoff/tomelloso_mc.toml --only lock,design,bench` (the `make
test` step of `.ci/run`); the flow figures from the CI run through global
placement and its continuation through `repair_design` and detailed placement
with eight threads (run 2). Figures that depend on the SRAM timing rest on the
macros' typical-only Liberty view and are estimates.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 12.5 ns (80 MHz) at ss 1.60 V 100 C | placed WNS -0.83 ns, TNS -18.10 ns (ideal clocks) | run 2, detailed placement |
| placed slack for this stage | -0.63 ns or better | -0.83 ns, **not met** | run 2 |
| row-hit bus busy | at least 90% | 98% (reads and writes) | bench `rowhit_read`, `rowhit_write` |
| mixed-direction bus busy | reported | 90.6% | bench `workload` |
| idle request latency | at most 12 cycles | 11 cycles | bench `idle_latency` |
| reserved slot shortfall | 0 at the derived maximum (112 slots) | 2 lines, **not met** | bench `random_mix` |
| cells after synthesis | about 33,000 (estimate) | 59,269 at `HEAD_DEPTH` 2 (delay-mapped); 63,825 at depth 4 | run 2, run 1 |
| utilization over the L | 46% at the start | 45.7% after global placement | `scripts/check_floorplan.tcl`, run 2 |
| outline | 3:2 box, SE quarter notched | die 3,260 x 2,174 um, notch 1,630 x 1,087 um | `flow/config.mk` |
| hold, routing, IR drop, DRC, LVS | met | not run yet | |


## Status

Closed at commit d09bccb (figures from 383a1b5):

- the specification (`doc/`), the two Murphi models (`make model`, all
  properties pass), the whole RTL and the self-checking bench;
- eleven of the twelve bench runs pass; `lock`, `design` and `bench` give
  SIGNOFF PARTIAL with the open rows below;
- the flow through detailed placement on the L-shaped floorplan, with the
  three manufacturability rules applied to a platform copy, nine scan chains
  stitched after global placement, `signoff run --early` passing (lock, sdc,
  constrained, exceptions, taps) and the floorplan check passing (40 of 40).

Open (each stands in `signoff/pending` or below):

- `slow_clients` bench run and the reservation shortfall (2 lines at 112
  reserved slots): the credit step gives repayments to any client with credit
  left. A fix in the arbitration rule is the next RTL change.
- Placed slack -0.83 ns against -0.63 ns. The worst path still starts at
  `axi_rready` (5.6 ns input delay) and ends at the R output register through
  the select of 128 data flops. TNS is -18.1 ns.
- A trial global route on run 1's placed database (depth 4) overflowed in
  about 12,600 gcells (total overflow about 26,000) around the logic cluster
  and the inner corner, and had not converged after 40 minutes. Routing is the
  main risk of the next stage; the route was not repeated on run 2.
- The row-preparation rules of the RTL and of the slot-pipeline model
  (`model/README.rst`) were written apart; they have not been compared rule
  by rule.
- Mutants and coverage are not run in CI yet, since the bench does not pass
  in full. Clock tree, routing, GDS and the full sign-off have not been run.
- The planned size of 66,000 cells in the locked limits is read as the
  delay-mapped count of the flow's synthesis, about twice the 33,000 estimate
  of area-mapped cells; the size check was not run.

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
| `make test` | the README test command: `signoff run signoff/tomelloso_mc.toml --only lock,design,bench` (and mutants) |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow through global placement; each stage saves its database |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the placed design and flow settings against the floorplan and scan targets |
| `bash .ci/run` | what CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, fully enough to verify from
- `doc/integration.rst`: what the integrator must provide and enforce
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `runs/`: the run table and a record of each run that decided something
