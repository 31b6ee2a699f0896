# Kollam-TDOA chip build

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/kollam_tdoa/base
HASHES := $(CURDIR)/build/hashes

# One flow run at a time, on eight threads
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=8 \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad)

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,die_size.tcl pad_ring.tcl scan_swap.tcl macro_place.tcl channels.tcl tapcell.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,pad_registers.tcl pad_registers_release.tcl scan_stitch.tcl place_repair.tcl flow_checks.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,cts_sinks.tcl post_cts.tcl cts_repair.tcl)
ROUTE_SCRIPTS := $(addprefix flow/scripts/,route_setup.tcl route_repair.tcl channels.tcl channel_diodes.tcl macro_diodes.tcl route_antennas.tcl route_hold.tcl)
ECO_SCRIPTS := $(addprefix flow/scripts/,eco_extract.tcl eco_chains.tcl eco_drive.tcl eco_tdo_path.tcl eco_timing.tcl eco_route.tcl macro_diodes.tcl)
CLOCK_SOURCE_SCRIPTS := flow/scripts/eco_clock_sources.tcl
FINAL_SCRIPTS := flow/scripts/final_slack.tcl
GDS_SCRIPTS := flow/scripts/gds_fill.py scripts/density_map.py

.PHONY: all synth floorplan place cts route eco clock-sources final gds signoff views \
  check-floorplan check-floorplan-case check-clock-pins check-clock-pins-case check-tm2 check-tm2-case check-scan check-scan-case \
  scan-chains four-state four-state-netlist four-state-case power power-cts power-case power-breakdown-case \
  sources picture check-layers check-layers-case check-antennas check-antennas-case early clean FORCE
all: place check-floorplan

# Stage hashes. A stage is redone when the content of its own inputs changes,
# not their dates, so that a checkout laid anew over a kept build/ reuses it.
define stage_hash
$(HASHES)/$(1).sha: FORCE
	@mkdir -p $(HASHES)
	@sha1sum $(sort $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stage_hash,synth,$(RTL) $(CONSTRAINTS) flow/config.mk))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) flow/config.mk))
$(eval $(call stage_hash,place,$(PLACE_SCRIPTS) flow/config.mk))
$(eval $(call stage_hash,cts,$(CTS_SCRIPTS) $(CONSTRAINTS) flow/backend.mk))
$(eval $(call stage_hash,route,$(ROUTE_SCRIPTS) flow/backend.mk))
$(eval $(call stage_hash,eco,$(ECO_SCRIPTS) $(CONSTRAINTS) flow/backend.mk))
$(eval $(call stage_hash,clock_sources,$(CLOCK_SOURCE_SCRIPTS) $(ECO_SCRIPTS) $(CONSTRAINTS) flow/backend.mk))
$(eval $(call stage_hash,final,$(FINAL_SCRIPTS) flow/backend.mk))
$(eval $(call stage_hash,gds,$(GDS_SCRIPTS)))

# A failing case passes only when its check fails on the planted fault: the
# command ends with an error and its output names the expected finding. A
# crash or a missing input fails the case.
define fails_with
mkdir -p $(dir $(2)); ( $(3) ) > $(2) 2>&1; status=$$?; cat $(2); \
test $$status -ne 0 && grep -q "$(1)" $(2)
endef

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route_routed.odb
eco: $(RESULTS)/5_route_eco.odb
clock-sources: $(RESULTS)/5_route_clocks.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/kollam_tdoa.gds

$(RESULTS)/1_synth.odb: $(HASHES)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(HASHES)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(HASHES)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place

# A tree that leaves a clock pin on a trunk is not kept
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(HASHES)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_LOG_NAME_STEM=4_2_cts_repair RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_repair.tcl
	$(ORFS) do-4_cts
	$(call check_clock_pins,$@) || { rm -f $@; exit 1; }

# Global route, antennas, detailed route and filler cells. The routed
# database is kept under its own name, because the timing ECO replaces
# 5_route.odb before the final stage.
$(RESULTS)/5_route_routed.odb: $(RESULTS)/4_cts.odb $(HASHES)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_route_routed.sdc

# Timing ECO on the routed database: extraction, one repair session for each
# sign-off mode, routing of the changed nets, then each mode checked again
# on fresh parasitics. Sign-off's extraction reads long nets 5 to 10% heavier
# than ours (r3: a 0.25 pF net at 0.28), so setup is repaired to 0.25 ns.
# Repair judges the nets that it changes by placement estimates, and a
# rerouted net can come out heavier than that, so a check that fails gives
# a second round on the routed result. A failure after that stops the build.
ECO_MODES := shift capture bist func
ECO_ROUNDS := 1 2
ECO_ENV = ECO_SETUP_MARGIN=0.25 ECO_HOLD_MARGIN=0.03 ECO_TOLERANCE=0.01 ECO_SPEF=eco.spef
ECO_RUN = $(ORFS) run RUN_LOG_NAME_STEM
$(RESULTS)/5_route_eco.odb: $(RESULTS)/5_route_routed.odb $(HASHES)/eco.sha
	cp $(RESULTS)/5_route_routed.odb $(RESULTS)/eco_work.odb
	for round in $(ECO_ROUNDS); do \
	  rm -f $(RESULTS)/eco_changed.txt $(RESULTS)/eco_*.slack; \
	  ECO_INPUT=eco_work.odb $(ECO_ENV) $(ECO_RUN)=eco_extract_$$round RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl || exit 1; \
	  for mode in $(ECO_MODES); do \
	    ECO_INPUT=eco_work.odb ECO_OUTPUT=eco_work.odb ECO_MODE=$$mode ECO_REPAIR=1 $(ECO_ENV) \
	      $(ECO_RUN)=eco_repair_$${mode}_$$round RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl || exit 1; \
	  done; \
	  ECO_INPUT=eco_work.odb ECO_OUTPUT=eco_routed.odb $(ECO_ENV) $(ECO_RUN)=eco_route_$$round RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl || exit 1; \
	  ECO_INPUT=eco_routed.odb $(ECO_ENV) $(ECO_RUN)=eco_extract_routed_$$round RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl || exit 1; \
	  failed=0; \
	  for mode in $(ECO_MODES); do \
	    ECO_INPUT=eco_routed.odb ECO_MODE=$$mode ECO_REPAIR=0 $(ECO_ENV) \
	      $(ECO_RUN)=eco_check_$${mode}_$$round RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl || failed=1; \
	  done; \
	  if [ $$failed = 0 ]; then break; fi; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then exit 1; fi; \
	  cp $(RESULTS)/eco_routed.odb $(RESULTS)/eco_work.odb; \
	done
	cp $(RESULTS)/eco_routed.odb $@

# Every clock pin keeps the clock source that it had after placement (see
# eco_clock_sources.tcl): pins that the tree's hook moved onto another
# source go back to a net of their own, and the changed nets are routed and
# every mode checked by the ECO's own scripts, in a results folder of its
# own so that the ECO's files stay as they were.
CLOCK_SOURCES := $(RESULTS)/clock_sources
CLOCK_SOURCES_RUN = $(ORFS) run RESULTS_DIR=$(CLOCK_SOURCES) REPORTS_DIR=$(CLOCK_SOURCES) RUN_LOG_NAME_STEM
$(RESULTS)/5_route_clocks.odb: $(RESULTS)/5_route_eco.odb $(HASHES)/clock_sources.sha
	rm -rf $(CLOCK_SOURCES)
	mkdir -p $(CLOCK_SOURCES)
	cp $(RESULTS)/eco_*_start.slack $(RESULTS)/eco_*_repair.slack $(CLOCK_SOURCES)/
	ECO_INPUT=../3_place.odb CLOCK_SOURCES_STEP=write CLOCK_SOURCES=$(CLOCK_SOURCES)/placed.txt \
	  $(CLOCK_SOURCES_RUN)=eco_clock_sources_placed RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_sources.tcl
	ECO_INPUT=../5_route_eco.odb ECO_OUTPUT=clock_work.odb CLOCK_SOURCES_STEP=repair CLOCK_SOURCES=$(CLOCK_SOURCES)/placed.txt \
	  $(CLOCK_SOURCES_RUN)=eco_clock_sources RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_sources.tcl
	ECO_INPUT=clock_work.odb ECO_OUTPUT=clock_routed.odb $(ECO_ENV) $(CLOCK_SOURCES_RUN)=eco_clock_route RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl
	ECO_INPUT=clock_routed.odb $(ECO_ENV) $(CLOCK_SOURCES_RUN)=eco_clock_extract RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl
	for mode in $(ECO_MODES); do \
	  ECO_INPUT=clock_routed.odb ECO_MODE=$$mode ECO_REPAIR=0 $(ECO_ENV) \
	    $(CLOCK_SOURCES_RUN)=eco_clock_check_$$mode RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl || exit 1; \
	done
	cp $(CLOCK_SOURCES)/clock_routed.odb $@

$(RESULTS)/6_final.odb: $(RESULTS)/5_route_clocks.odb $(HASHES)/final.sha
	$(ORFS) clean_finish
	cp $(RESULTS)/5_route_clocks.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_route_routed.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds

# Seal ring and metal fill from the kit's scripts, then our own Activ and
# GatPoly fill and metal fill in thin windows, each fill kind in its own cell
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(RESULTS)/kollam_tdoa.gds: $(RESULTS)/6_final.odb $(HASHES)/gds.sha
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(RESULTS)/6_final.def) \
	  -rd input=$(RESULTS)/6_final.gds -rd output=$(RESULTS)/6_sealed.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$(RESULTS)/6_metal_fill.gds $(RESULTS)/6_sealed.gds
	klayout -zz -r flow/scripts/gds_fill.py \
	  -rd input=$(RESULTS)/6_metal_fill.gds -rd output=$@

# Metal coverage in the 800 um density windows, with its picture for runs/
.PHONY: density-map
density-map: $(RESULTS)/kollam_tdoa.gds
	python3 scripts/density_map.py $< --png runs/density_map.png

# Floorplan and scan targets on the placed database
check-floorplan: $(RESULTS)/3_place.odb
	openroad -no_init -no_splash -exit -threads 8 scripts/check_floorplan.tcl

# The check must fail on a chip with known floorplan faults
check-floorplan-case: $(RESULTS)/3_place.odb
	$(call fails_with,floorplan checks failed,build/cases/floorplan.log, \
	  FLOORPLAN_CASE=tests/cases/floorplan_broken.tcl openroad -no_init -no_splash -exit -threads 8 scripts/check_floorplan.tcl)

# Clock pins of flip-flops, latches and macros on a trunk of the clock tree,
# on the tree's database and on the final one
check_clock_pins = CLOCK_PINS_DB=$(1) openroad -no_init -no_splash -exit scripts/check_clock_pins.tcl
check-clock-pins: $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb
	$(call check_clock_pins,$(RESULTS)/4_cts.odb)
	$(call check_clock_pins,$(RESULTS)/6_final.odb)

# The check must fail on a tree with one lockup latch moved back onto its trunk
check-clock-pins-case: $(RESULTS)/4_cts.odb
	$(call fails_with,1 clock pins on,build/cases/clock_pins.log, \
	  CLOCK_PINS_CASE=tests/cases/clock_pin_on_trunk.tcl $(call check_clock_pins,$<))

$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb
	@true

# Shift simulation and chain rules on the final netlist, against the placed chains
check-scan: $(RESULTS)/6_final.v
	python3 scripts/scan_shift_sim.py $< --chains $(RESULTS)/scan_chains.txt --work build/scan/final

# The scan check must fail on chains broken on purpose (status 2 means that it did not run)
check-scan-case: $(RESULTS)/6_final.v
	$(call fails_with,FAIL on every broken chain,build/cases/scan.log, \
	  python3 scripts/scan_shift_sim.py $< --chains $(RESULTS)/scan_chains.txt \
	  --case tests/cases/scan_broken/mutations.txt --work build/scan/case)

# Scan capture with the tester's timing on the final netlist, SDF at both
# corners, against a zero-delay run of the same patterns
.PHONY: check-capture check-capture-case
check-capture: $(RESULTS)/6_final.v
	python3 scripts/capture_sim.py $< --chains $(RESULTS)/scan_chains.txt --work build/capture/final

# The capture check must fail on inputs that move with the capture edge
check-capture-case: $(RESULTS)/6_final.v
	$(call fails_with,FAIL on every case,build/cases/capture.log, \
	  python3 scripts/capture_sim.py $< --chains $(RESULTS)/scan_chains.txt \
	  --case tests/cases/capture_broken.txt --work build/capture/case)

# Chain order as built, handed over with the test description
scan-chains: $(RESULTS)/6_final.odb
	CHAINS_DB=$< CHAINS_FILE=doc/scan_chains.txt openroad -no_init -no_splash -exit scripts/write_chains.tcl

# Pad outputs and enables known after a four-state power-up, on the RTL and
# on the final netlist
four-state:
	python3 scripts/four_state_sim.py

four-state-netlist: $(RESULTS)/6_final.v
	python3 scripts/four_state_sim.py $<

# The check must fail on an RTL with a reset taken out
four-state-case:
	$(call fails_with,unknown pad pins after reset,build/cases/four_state.log, \
	  python3 scripts/four_state_sim.py --case tests/cases/four_state_broken.patch)

# Peak power of both cases and static IR drop at each, on the final layout.
# Both must stay within 1.6%, which is the requirement on the larger one.
# Then the power of both cases at the typical corner and of the tracked
# blinks at the fast corner, by class, unit and macro.
POWER := build/power
power: $(RESULTS)/6_final.odb
	python3 scripts/power_activity.py --run "+test=workload" --from peak_start_ns --to peak_end_ns --saif $(POWER)/workload.saif
	python3 scripts/power_activity.py --run "+test=bist" --from bist_start_ns --to bist_end_ns --saif $(POWER)/bist.saif
	POWER_ACTIVITY=$(POWER)/workload.nets POWER_OUT=$(POWER)/workload POWER_CORNER=fast \
	  openroad -no_init -no_splash -exit -threads 8 scripts/power_ir.tcl
	POWER_ACTIVITY=$(POWER)/bist.nets POWER_OUT=$(POWER)/bist POWER_CORNER=fast \
	  openroad -no_init -no_splash -exit -threads 8 scripts/power_ir.tcl
	python3 scripts/ir_drop_map.py $(POWER)/bist --png $(POWER)/ir_drop_bist.png
	POWER_ACTIVITY=$(POWER)/workload.nets POWER_OUT=$(POWER)/workload POWER_CORNER=typ \
	  openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl
	POWER_ACTIVITY=$(POWER)/bist.nets POWER_OUT=$(POWER)/bist POWER_CORNER=typ \
	  openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl
	POWER_ACTIVITY=$(POWER)/workload.nets POWER_OUT=$(POWER)/workload POWER_CORNER=fast \
	  openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl

# Power of the tracked blinks after the tree, on placement parasitics, to
# judge a change before routing
POWER_CTS := build/power_cts
power-cts: $(RESULTS)/4_cts.odb
	mkdir -p $(POWER_CTS)
	echo "read_db $<; write_verilog $(POWER_CTS)/4_cts.v" > $(POWER_CTS)/netlist.tcl
	openroad -no_init -no_splash -exit $(POWER_CTS)/netlist.tcl
	python3 scripts/power_activity.py --netlist $(POWER_CTS)/4_cts.v --work $(POWER_CTS)/sim \
	  --run "+test=workload" --from peak_start_ns --to peak_end_ns --saif $(POWER_CTS)/workload.saif
	for corner in typ fast; do \
	  POWER_ODB=$< POWER_ACTIVITY=$(POWER_CTS)/workload.nets POWER_OUT=$(POWER_CTS)/workload POWER_CORNER=$$corner \
	    openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl || exit 1; \
	done

# The IR check must fail at five times the measured activity. The BIST
# window's drop is 0.45% of the supply on r16 (0.63% on r11, before the clock
# gates), so three times no longer crossed the 1.6% bar there (1.34%).
power-case: $(RESULTS)/6_final.odb
	$(call fails_with,FLW-0962,build/cases/power.log, \
	  POWER_ACTIVITY=$(POWER)/bist.nets POWER_OUT=$(POWER)/case POWER_CORNER=fast POWER_ACTIVITY_SCALE=5 \
	  openroad -no_init -no_splash -exit -threads 8 scripts/power_ir.tcl)

# The classes of the breakdown must fail to add up when one is left out
power-breakdown-case: $(RESULTS)/6_final.odb
	$(call fails_with,FLW-0958,build/cases/power_breakdown.log, \
	  POWER_ACTIVITY=$(POWER)/workload.nets POWER_OUT=$(POWER)/case POWER_CORNER=typ POWER_BREAKDOWN_OMIT=clock \
	  openroad -no_init -no_splash -exit -threads 4 scripts/power_breakdown.tcl)

sources: $(RESULTS)/6_final.odb
	openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Layout picture for the README
picture: $(RESULTS)/6_final.odb
	klayout -zz -r scripts/layout_picture.py -rd input=$(RESULTS)/6_final.gds -rd output=runs/layout.png

# Signal wires no higher than Metal5 on the final layout. Sign-off's own layer
# check also counts the ports on their bond pads, so this one stands in.
check-layers: $(RESULTS)/6_final.odb
	python3 scripts/check_signal_layers.py $(RESULTS)/6_final.def

check-layers-case:
	$(call fails_with,1 of 2 nets have wires above Metal5,build/cases/layers.log, \
	  python3 scripts/check_signal_layers.py tests/cases/signal_layers_broken.def)

# Antenna ratios on the final layout, with each diode and driver credited
# only from the metal that joins it to the gate. The kit's deck credits a
# diode anywhere on the net, and sign-off's antenna check passed such nets
# too. About half an hour.
check-antennas: $(RESULTS)/kollam_tdoa.gds
	python3 scripts/check_antennas.py $< kollam_tdoa --work build/antenna --def $(RESULTS)/6_final.def

check-antennas-case:
	mkdir -p build/cases
	python3 scripts/antenna_case.py build/cases/antenna_case.gds
	$(call fails_with,on 1 nets: 1 nets above the limits,build/cases/antenna.log, \
	  python3 scripts/check_antennas.py build/cases/antenna_case.gds antenna_case --work build/cases/antenna)

# TopMetal2 lines beside wide ones, on the final layout
check-tm2: $(RESULTS)/kollam_tdoa.gds
	python3 scripts/check_tm2_spacing.py $<

check-tm2-case:
	$(call fails_with,1 spacing violations,build/cases/tm2.log, \
	  python3 scripts/check_tm2_spacing.py tests/cases/tm2_spacing_broken.txt)

early: $(RESULTS)/3_place.odb
	signoff run signoff/kollam_tdoa.toml --early $(RESULTS)/3_place.odb

# CI splits placement after global placement, where the chains are already
# stitched, so that the early sign-off can read that database while resizing
# and detailed placement go on. The two halves are the steps of do-place.
.PHONY: place-global place-detail
place-global: $(RESULTS)/3_3_place_gp.odb
place-detail: $(RESULTS)/3_5_place_dp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(HASHES)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Hand-off views from the final database: GDS, LEF, Liberty at the slow and
# fast corners, netlist, SPEF at each corner and the constraints of each mode.
# Each Liberty view is written in a session of its own, because with both
# corners loaded the fast view gets the slow delays.
.PHONY: read-views read-views-case pinout check-pinout check-pinout-case
VIEWS := $(CURDIR)/build/views
READBACK := $(CURDIR)/build/readback
VIEW_MODES := func shift capture bist
views: $(RESULTS)/kollam_tdoa.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=slow
	cp $(RESULTS)/kollam_tdoa_slow.lib $(VIEWS)/
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/kollam_tdoa_fast.lib $(RESULTS)/kollam_tdoa.lef $(RESULTS)/kollam_tdoa.gds $(VIEWS)/
	$(ORFS) run RUN_LOG_NAME_STEM=write_views RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl VIEWS=$(VIEWS)
	for mode in $(VIEW_MODES); do \
	  $(ORFS) run RUN_LOG_NAME_STEM=write_sdc_$$mode RUN_SCRIPT=$(CURDIR)/scripts/write_sdc.tcl \
	    VIEWS=$(VIEWS) VIEWS_MODE=$$mode || exit 1; \
	done

# Each view read back by the tool that consumes it, on whatever views holds
READ_VIEWS = $(ORFS) run VIEWS=$(1) READBACK=$(2)
read-views:
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	$(call READ_VIEWS,$(VIEWS),$(READBACK)) RUN_LOG_NAME_STEM=read_models RUN_SCRIPT=$(CURDIR)/scripts/read_models.tcl
	for mode in $(VIEW_MODES); do \
	  $(call READ_VIEWS,$(VIEWS),$(READBACK)) RUN_LOG_NAME_STEM=read_views_$$mode RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl \
	    VIEWS_MODE=$$mode || exit 1; \
	done
	cat $(READBACK)/*.txt

# The read-back must fail on views with the two faults of tests/cases/views_broken.sh
VIEWS_CASE := $(READBACK)/case
read-views-case:
	rm -rf $(VIEWS_CASE)
	sh tests/cases/views_broken.sh $(VIEWS) $(RESULTS) $(VIEWS_CASE)/views
	! $(call READ_VIEWS,$(VIEWS_CASE)/views,$(VIEWS_CASE)) RUN_LOG_NAME_STEM=read_models_case \
	  RUN_SCRIPT=$(CURDIR)/scripts/read_models.tcl > $(VIEWS_CASE)/models.log 2>&1
	grep -q "fast Liberty is no faster" $(VIEWS_CASE)/models.log
	! $(call READ_VIEWS,$(VIEWS_CASE)/views,$(VIEWS_CASE)) RUN_LOG_NAME_STEM=read_views_case \
	  RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl VIEWS_MODE=func > $(VIEWS_CASE)/func.log 2>&1
	grep -q "routed nets without parasitics" $(VIEWS_CASE)/func.log

# Pinout from the final database, checked against a second reading of the DEF
PAD_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)
pinout: $(RESULTS)/6_final.odb
	PINOUT_DB=$< PINOUT_FILE=doc/pinout.rst openroad -no_init -no_splash -exit scripts/write_pinout.tcl

check-pinout: $(RESULTS)/6_final.odb
	python3 scripts/check_pinout.py $(RESULTS)/6_final.def doc/pinout.rst --lef $(PAD_LEFS)

# The check must fail on a DEF with one pad moved (status 2 means that it did not run)
check-pinout-case: $(RESULTS)/6_final.odb
	$(call fails_with,1 differences from,build/cases/pinout.log, \
	  awk -f tests/cases/pinout_pad_moved.awk $(RESULTS)/6_final.def | \
	  python3 scripts/check_pinout.py - doc/pinout.rst --lef $(PAD_LEFS))

# Full sign-off on the final layout, then our own checks. Every check runs
# whatever the others give, and the target fails if any of them fails.
# The run's figures go to runs/signoff.csv
SIGNOFF_CORES ?= 12
signoff: $(RESULTS)/kollam_tdoa.gds
	status=0; \
	signoff run signoff/kollam_tdoa.toml --record -j $(SIGNOFF_CORES) --out build/signoff/kollam_tdoa || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

OWN_CHECKS := check-floorplan check-floorplan-case check-clock-pins check-clock-pins-case check-tm2 check-tm2-case check-scan check-scan-case \
  four-state four-state-netlist four-state-case power power-case power-breakdown-case \
  check-layers check-layers-case check-pinout check-pinout-case check-capture check-capture-case \
  check-antennas check-antennas-case

clean:
	rm -rf $(WORK_HOME) $(HASHES)
