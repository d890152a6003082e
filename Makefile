ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
# The process kit's root, where the machine's environment does not give it.
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8
TEST_CHECKS ?= lock,design,bench,mutants,coverage
TEST_JOBS ?= 8

BUILD = $(ROOT)/build
FLOW_BUILD = $(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results/sky130hd/tomelloso_mc/base
STAMPS = $(FLOW_BUILD)/stamps
SIGNOFF_CONFIG = signoff/tomelloso_mc.toml

export FLOW_HOME PDK_ROOT
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) TMC_BUILD=$(BUILD) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
SCRIPTS = $(ROOT)/flow/scripts
PHY_VIEW = $(ROOT)/views/phy/tomelloso_phy.lef $(ROOT)/views/phy/tomelloso_phy.lib

# A stage runs again when the content of its inputs or the variables set on make's command line
# (other than the thread count, the route gate, the ECO rounds and the settings of the checks and
# the hand-off views) change: the stamp holds their hash. The ECO rounds count only for the ECO
# stage, through a file of their own.
# $(1) stamp, $(2) inputs (the previous stage's stamp among them), $(3) command
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( (cat $(2); echo '$(filter-out NUM_CORES=% ROUTE_GATE=% ROUTE_GATE_WNS=% ECO_ROUNDS=% SIGNOFF_JOBS=% TEST_JOBS=% TEST_CHECKS=% HANDOFF_THREADS=% HANDOFF_TRACK_GATE=%,$(MAKEOVERRIDES))') | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1) && $(3) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all test model build-dir platform views synth floorplan place early check-floorplan picture \
  ci detail-place cts grt route route-eco route-fix gds handoff signoff own-checks \
  own-scan own-reset own-rowhit own-rules own-utilization own-sram-pins clean-flow

all: place

test: build-dir
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) -j $(TEST_JOBS)

model:
	$(MAKE) -C model

# build/ may be a link to a cache folder that is not there yet.
build-dir:
	@mkdir -p "$$(readlink -f $(BUILD))"

platform: build-dir
	$(call stage,platform,$(ROOT)/flow/make_platform.py $(FLOW_HOME)/platforms/sky130hd/config.mk,\
	  python3 $(ROOT)/flow/make_platform.py $(FLOW_BUILD)/platform)

NOTCH = $(shell sed -n 's/^export NOTCH_\(WIDTH\|HEIGHT\) ?= //p' $(ROOT)/flow/config.mk)

views:
	python3 $(ROOT)/views/phy/make_phy_view.py --width $(word 1,$(NOTCH)) --height $(word 2,$(NOTCH))

synth: platform
	$(call stage,synth,$(STAMPS)/platform $(ROOT)/design.json $(addprefix $(ROOT)/,$(RTL)) \
	  $(ROOT)/constraints/func.sdc $(ROOT)/flow/config.mk,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(ROOT)/flow/config.mk $(PHY_VIEW) \
	  $(addprefix $(SCRIPTS)/,outline.tcl pins.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl pdn_check.tcl),\
	  $(ORFS) do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(ROOT)/flow/config.mk \
	  $(addprefix $(SCRIPTS)/,padding.tcl global_place_post.tcl capture.tcl \
	    scan_stitch.tcl fanout_tree.tcl port_buffers.tcl),\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

picture: place
	PICTURE_ODB=$(RESULTS)/3_3_place_gp.odb PICTURE_OUT=$(FLOW_BUILD)/placed.tsv \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/layout_picture.tcl
	python3 $(ROOT)/scripts/layout_picture.py $(FLOW_BUILD)/placed.tsv $(FLOW_BUILD)/placed.png

ci: test place check-floorplan early

# The placement stages after global placement, the tree, routing and the GDS. Each saves its
# database in $(RESULTS), and a stage runs again only when its inputs' content changes.
# Detailed placement ends with the flow's timing repair (slow and fast corners), whose database
# the clock tree reads.
detail-place: place
	$(call stage,detail-place,$(STAMPS)/place $(SCRIPTS)/padding.tcl $(SCRIPTS)/repair_timing_pre.tcl,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb)

cts: detail-place
	$(call stage,cts,$(STAMPS)/detail-place $(ROOT)/constraints/func.sdc \
	  $(addprefix $(SCRIPTS)/,clock.tcl clock_post.tcl padding.tcl),\
	  $(ORFS) do-cts)

grt: cts
	$(call stage,grt,$(STAMPS)/cts $(addprefix $(SCRIPTS)/,global_route_pre.tcl padding.tcl),\
	  $(ORFS) do-5_1_grt)

# Detailed routing starts only from a global route without overflow and with setup at ss
# within ROUTE_GATE_WNS of zero. ROUTE_GATE=0 on the command line lets a trial route through.
ROUTE_GATE ?= 1
ROUTE_GATE_WNS ?= -0.3

route: grt
	$(call stage,route,$(STAMPS)/grt $(ROOT)/flow/route.mk $(SCRIPTS)/detail_route_pre.tcl \
	  $(ROOT)/scripts/layout/route_gate.py,\
	  { [ "$(ROUTE_GATE)" = 0 ] || python3 $(ROOT)/scripts/layout/route_gate.py --wns=$(ROUTE_GATE_WNS) \
	    $(FLOW_BUILD)/logs/sky130hd/tomelloso_mc/base/5_1_grt.log \
	    $(FLOW_BUILD)/reports/sky130hd/tomelloso_mc/base/5_global_route.rpt; } && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed database: repair at ss and ff on extracted parasitics, incremental
# routing, antenna rounds, from 5_3_fillcell.odb to 5_4_route_eco.odb, which the route fix
# below reads. Violations or antennas left are reported in route_eco.rpt and the log, and the
# GDS and sign-off go on. ECO_ROUNDS (default 5) bounds the repair rounds; ECO_ROUNDS=0 passes
# the routed database on with fill only, for a sign-off report when the ECO's own route does
# not converge. Run 21's three rounds were still gaining when they stopped (slew pins at ss 205, 93, then 58; setup
# -0.885, -0.121, then -0.097 ns), and its worst slew pin sat on a net that the last round's
# repair had made, which only a further round measures on its own extraction.
ECO_ROUNDS ?= 5
export ECO_ROUNDS

route-eco: route
	@echo "ECO_ROUNDS=$(ECO_ROUNDS)" > $(FLOW_BUILD)/eco_rounds
	$(call stage,route-eco,$(STAMPS)/route $(FLOW_BUILD)/eco_rounds $(ROOT)/constraints/func.sdc \
	  $(addprefix $(SCRIPTS)/,route_eco.tcl detail_route_pre.tcl padding.tcl),\
	  ROUTE_ECO_INPUT=$(RESULTS)/5_3_fillcell.odb ROUTE_ECO_OUTPUT=$(RESULTS)/5_4_route_eco.odb \
	  ROUTE_ECO_REPORT=$(FLOW_BUILD)/reports/sky130hd/tomelloso_mc/base/route_eco/route_eco.rpt \
	  $(ORFS) run RUN_SCRIPT=$(SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco)

# The last electrical violations on the ECO's output, mended net by net (route_fix.tcl): detoured
# nets over the slew or capacitance limit routed again in a box around their pins, clock leaf
# drivers of pins over the clock slew limit upsized, buffers on SRAM read pins removed. It
# writes 5_route.odb, or passes its input on when there is nothing to mend or the mended
# database is worse; route_fix.rpt says which.
route-fix: route-eco
	$(call stage,route-fix,$(STAMPS)/route-eco $(ROOT)/constraints/func.sdc \
	  $(addprefix $(SCRIPTS)/,route_fix.tcl detail_route_pre.tcl padding.tcl),\
	  ROUTE_FIX_INPUT=$(RESULTS)/5_4_route_eco.odb ROUTE_FIX_OUTPUT=$(RESULTS)/5_route.odb \
	  ROUTE_FIX_REPORT=$(FLOW_BUILD)/reports/sky130hd/tomelloso_mc/base/route_fix/route_fix.rpt \
	  $(ORFS) run RUN_SCRIPT=$(SCRIPTS)/route_fix.tcl RUN_LOG_NAME_STEM=5_5_route_fix)

gds: route-fix
	$(call stage,gds,$(STAMPS)/route-fix $(SCRIPTS)/final_report_pre.tcl,\
	  $(ORFS) do-finish do-gds)

# SIGN-OFF
# The sign-off command, then our own checks of what it does not measure. Every own check
# runs even when an earlier one fails, and make fails if any of them fails.
# HAND-OFF VIEWS
# 'handoff' runs the stage chain first. 'handoff-views' only reads a finished run's results,
# so BUILD can name another run's folder (and HANDOFF another folder for the views), and ends
# with the read-back ('handoff-check').
# Timing views are written one corner per session: with several corners loaded the fast
# view takes the slow corner's clock-to-output.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 3
HANDOFF_TRACK_GATE ?= 1
HANDOFF_PLATFORM = $(FLOW_BUILD)/platform/sky130hd
HANDOFF_SCRIPTS = $(ROOT)/scripts/handoff
HANDOFF_KIT_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RCX_ss_100C_1v60 = max
HANDOFF_RCX_tt_025C_1v80 = nom
HANDOFF_RCX_ff_n40C_1v95 = min

.PHONY: handoff-views handoff-check handoff-check-case

# $(1) corner: its extraction, then its timing model on that extraction
define handoff_corner
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_CORNER=$(1) \
	  HANDOFF_RULES=$(HANDOFF_RCX).$(HANDOFF_RCX_$(1)).calibre HANDOFF_SPEF=$(HANDOFF)/tomelloso_mc_$(1).spef \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/extract_$(1).log $(HANDOFF_SCRIPTS)/extract.tcl
	HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_CORNER=$(1) \
	  HANDOFF_LIBERTY="$(HANDOFF_KIT_LIBERTY)/sky130_fd_sc_hd__$(1).lib $(wildcard $(HANDOFF_PLATFORM)/sram/*.lib)" \
	  HANDOFF_NETLIST=$(HANDOFF)/tomelloso_mc.v HANDOFF_SPEF=$(HANDOFF)/tomelloso_mc_$(1).spef \
	  HANDOFF_SDC=$(ROOT)/constraints/func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/func_model.sdc \
	  HANDOFF_MODEL=$(HANDOFF)/tomelloso_mc_$(1).lib \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/model_$(1).log $(HANDOFF_SCRIPTS)/model.tcl

endef

# $(1) mode: its SDC for the layout, with the reference pins that at_mean_arrival takes with
# every corner's SPEF loaded
define handoff_constraints
	HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF)/tomelloso_mc_$(corner).spef \
	    HANDOFF_LIBERTY_$(corner)="$(HANDOFF_KIT_LIBERTY)/sky130_fd_sc_hd__$(corner).lib $(wildcard $(HANDOFF_PLATFORM)/sram/*.lib)") \
	  HANDOFF_NETLIST=$(HANDOFF)/tomelloso_mc.v HANDOFF_LAYOUT=$(RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(ROOT)/constraints/$(1).sdc HANDOFF_OUTPUT_SDC=$(HANDOFF)/$(1).sdc \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/constraints_$(1).log $(HANDOFF_SCRIPTS)/constraints.tcl

endef

handoff: gds
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd.tlef; do \
	  [ -f $$file ] || { echo "handoff: $$file is missing; the views need a finished run"; exit 1; }; \
	done
	@[ -n "$(wildcard $(HANDOFF_PLATFORM)/sram/*.lib)" ] || { echo "handoff: no SRAM Liberty in $(HANDOFF_PLATFORM)/sram"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tomelloso_mc.gds
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF)/tomelloso_mc.lef HANDOFF_TRACK_GATE=$(HANDOFF_TRACK_GATE) \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/abstract.log $(HANDOFF_SCRIPTS)/abstract.tcl
	HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/tomelloso_mc.v \
	  HANDOFF_SUPPLY_NETLIST=$(HANDOFF)/tomelloso_mc.supply.v \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -log $(HANDOFF_LOGS)/netlist.log $(HANDOFF_SCRIPTS)/netlist.tcl
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(mode)))
	cp $(PHY_VIEW) $(ROOT)/views/phy/tomelloso_phy.v $(HANDOFF)/
	python3 $(HANDOFF_SCRIPTS)/phy_pin_order.py $(ROOT)/views/phy/tomelloso_phy.lef $(HANDOFF)/tomelloso_phy_pins.txt
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	python3 $(HANDOFF_SCRIPTS)/read_back.py --handoff $(HANDOFF) --platform $(HANDOFF_PLATFORM) \
	  --corners $(HANDOFF_CORNERS) --logs $(HANDOFF_LOGS) --jobs $(HANDOFF_THREADS) --one-corner-reference

# The read-back on the PHY view as it is, and on two bad cases, which must fail: the PHY
# abstract without a pin, and the repository's func SDC, which sources the sign-off's own file.
# It needs no run: the technology LEF is the installed platform's.
HANDOFF_CASE = $(BUILD)/handoff-case

handoff-check-case: build-dir
	@mkdir -p $(HANDOFF_CASE)
	python3 $(HANDOFF_SCRIPTS)/read_back.py --phy-only --platform $(FLOW_HOME)/platforms/sky130hd \
	  --logs $(HANDOFF_CASE)/good
	sed -f $(ROOT)/tests/cases/handoff/phy_pin_missing.sed $(ROOT)/views/phy/tomelloso_phy.lef \
	  > $(HANDOFF_CASE)/tomelloso_phy_no_cke.lef
	python3 $(HANDOFF_SCRIPTS)/read_back.py --phy-only --platform $(FLOW_HOME)/platforms/sky130hd \
	  --phy-lef $(HANDOFF_CASE)/tomelloso_phy_no_cke.lef --logs $(HANDOFF_CASE)/bad \
	  --expect-fail 'not in the LEF tomelloso_phy_no_cke\.lef: phy_cke'
	python3 $(HANDOFF_SCRIPTS)/read_back.py --sdc-only $(ROOT)/constraints/func.sdc --logs $(HANDOFF_CASE)/sdc \
	  --expect-fail 'SDC func\.sdc: sources /opt/signoff/sdc\.tcl \(line [0-9]+\), outside the hand-off'

SIGNOFF_JOBS ?= 7
OWN = $(BUILD)/own
OPENROAD = openroad -no_init -no_splash -exit
OWN_CHECKS = own-scan own-reset own-rowhit own-rules own-utilization own-sram-pins

signoff: gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/tomelloso_mc -j $(SIGNOFF_JOBS); \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k own-checks || status=1; \
	  exit $$status

own-checks: $(OWN_CHECKS)

own-scan:
	@mkdir -p $(OWN)
	python3 $(ROOT)/scripts/sim/scan_shift.py $(RESULTS)/6_final.v --build $(OWN)/scan

own-reset:
	@mkdir -p $(OWN)
	python3 $(ROOT)/scripts/sim/reset_x.py --build $(OWN)/reset_x

own-rowhit:
	@mkdir -p $(OWN)
	python3 $(ROOT)/scripts/sim/rowhit_depths.py --threads 3 --build $(OWN)/rowhit

own-rules:
	CHECK_ODB=$(RESULTS)/6_final.odb $(OPENROAD) $(ROOT)/scripts/layout/rules.tcl

own-utilization:
	CHECK_ODB=$(RESULTS)/6_final.odb $(OPENROAD) $(ROOT)/scripts/layout/utilization.tcl

own-sram-pins:
	CHECK_ODB=$(RESULTS)/6_final.odb $(OPENROAD) $(ROOT)/scripts/layout/sram_pins.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(STAMPS)
