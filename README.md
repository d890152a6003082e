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

STATUS_PICTURE

## Results

RESULTS_TABLE

## Status

STATUS_TEXT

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
