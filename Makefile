FLOW_HOME ?= /opt/orfs/flow
ROOT := $(CURDIR)

RTL_FILES ?= $(addprefix $(ROOT)/,$(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[^"]*'))
FLOW_SDC ?= $(firstword $(wildcard $(ROOT)/constraints/flow.sdc $(ROOT)/constraints/func.sdc))
FLOW_WORK ?= $(ROOT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

# the platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 and DFFLQx4 are added because they have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	RTL_FILES="$(RTL_FILES)" \
	FLOW_SDC=$(FLOW_SDC) \
	FLOW_DIR=$(ROOT)/flow \
	SCAN_DIR=$(ROOT)/scripts
ORFS = $(call orfs_in,$(FLOW_VARIANT))

RESULTS = $(FLOW_WORK)/results/asap7/mce/$(FLOW_VARIANT)

.PHONY: synth floorplan place ci-place flow-clean

synth floorplan place:
	@test -n "$(FLOW_SDC)" || { echo "no flow SDC under constraints/"; exit 1; }
	$(ORFS) $@

# CI stops at global placement and runs the structural checks on its database
ci-place: FLOW_VARIANT = ci
ci-place: NUM_CORES = 4
ci-place:
	@test -n "$(FLOW_SDC)" || { echo "no flow SDC under constraints/"; exit 1; }
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl CHECK_ODB=$(RESULTS)/3_3_place_gp.odb RUN_LOG_NAME_STEM=ci_checks
	test "$$(cat $(FLOW_WORK)/reports/asap7/mce/$(FLOW_VARIANT)/ci_checks.txt)" = passed

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/mce/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/mce/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/mce/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/mce/$(FLOW_VARIANT)

# ECO on the routed database, as one stage between routing and finishing: threshold-voltage
# swaps for setup, hold and data slew, with an optional clock sink slew step ahead of them
# that buffers far sinks and routes them incrementally. It reads the routed database of FLOW_VARIANT and writes its own
# variant (ECO_VARIANT), whose 5_route.odb the finishing stages take, so the routed
# database stays as routing left it and make reruns only what changed.
ECO_VARIANT ?= eco

# the clock step stops in detailed routing on this design (DRT-1231, runs/route-6.rst), so
# it runs only when asked for with ECO_CLOCK=1
ECO_CLOCK ?= 0
ECO_INPUT = $(if $(filter 1,$(ECO_CLOCK)),5_3_eco_clock,../$(FLOW_VARIANT)/5_route)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mce/$(ECO_VARIANT)
ORFS_ECO = $(call orfs_in,$(ECO_VARIANT)) ECO_SOURCE=../$(FLOW_VARIANT)

.PHONY: eco eco-finish
eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/scan_chains.txt \
    $(ROOT)/flow/eco_extract.tcl $(ROOT)/flow/eco.tcl $(ROOT)/flow/eco_clock.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(ECO_RESULTS)/5_4_eco_before.spef
ifeq ($(ECO_CLOCK),1)
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_eco_clock
	test -s $(ECO_RESULTS)/5_3_eco_clock.odb && test -s $(ECO_RESULTS)/5_3_eco_clock.sdc
endif
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(ECO_INPUT)
	test -s $(ECO_RESULTS)/5_route.odb && test -s $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt

# the flow writes the routed SDC in a target of its own
$(RESULTS)/5_route.sdc: $(RESULTS)/5_route.odb
	$(ORFS) $@

# the finishing stages of the ECO variant, without the flow's chain back to synthesis
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
	test -s $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds
	test -s $@

eco-finish: $(ECO_RESULTS)/6_final.gds

# leakage recovery on the ECO stage's routed database: swaps to slower flavours only, in a
# variant of its own (RECOVER_VARIANT) with its own finishing stages and GDS. The ECO
# database is checked for, not made, so that a build whose ECO stage is done is not
# rebuilt for the dates of a fresh checkout.
RECOVER_VARIANT ?= recover
RECOVER_RESULTS = $(FLOW_WORK)/results/asap7/mce/$(RECOVER_VARIANT)
RECOVER_REPORTS = $(FLOW_WORK)/reports/asap7/mce/$(RECOVER_VARIANT)
ORFS_RECOVER = $(call orfs_in,$(RECOVER_VARIANT)) RECOVER_INPUT=$(ECO_RESULTS)/5_route

.PHONY: recover recover-finish leakage
recover: $(RECOVER_RESULTS)/5_route.odb

$(RECOVER_RESULTS)/5_route.odb: $(ROOT)/flow/recover_extract.tcl $(ROOT)/flow/recover.tcl $(ROOT)/flow/recover_load.tcl
	test -s $(ECO_RESULTS)/5_route.odb && test -s $(ECO_RESULTS)/5_route.sdc
	rm -rf $(RECOVER_RESULTS) $(RECOVER_REPORTS)
	mkdir -p $(RECOVER_RESULTS)
	$(ORFS_RECOVER) run RUN_SCRIPT=$(ROOT)/flow/recover_extract.tcl RUN_LOG_NAME_STEM=5_6_recover_extract
	test -s $(RECOVER_RESULTS)/5_6_recover_before.spef
	$(ORFS_RECOVER) run RUN_SCRIPT=$(ROOT)/flow/recover.tcl RUN_LOG_NAME_STEM=5_6_recover
	cp $(ECO_RESULTS)/5_route.sdc $(RECOVER_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(RECOVER_RESULTS)/scan_chains.txt
	test -s $@

$(RECOVER_RESULTS)/6_final.odb: $(RECOVER_RESULTS)/5_route.odb
	$(ORFS_RECOVER) do-finish
	test -s $@

$(RECOVER_RESULTS)/6_final.gds: $(RECOVER_RESULTS)/6_final.odb
	$(ORFS_RECOVER) do-gds
	test -s $@

# leakage of the stage's start and of its final database, in one build
LEAKAGE_START = $(RECOVER_REPORTS)/leakage_start.tsv
LEAKAGE_FINAL = $(RECOVER_REPORTS)/leakage_final.tsv

$(LEAKAGE_START): $(RECOVER_RESULTS)/5_route.odb $(ROOT)/flow/leakage_report.tcl
	@mkdir -p $(@D)
	$(ORFS_RECOVER) run RUN_SCRIPT=$(ROOT)/flow/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_start \
	  LEAKAGE_ODB=$(ECO_RESULTS)/5_route.odb LEAKAGE_SDC=$(ECO_RESULTS)/5_route.sdc \
	  LEAKAGE_SPEF=$(RECOVER_RESULTS)/5_6_recover_before.spef LEAKAGE_REPORT=$@ LEAKAGE_SLACK=$(RECOVER_REPORTS)/slack_start.tsv
	test -s $@

$(LEAKAGE_FINAL): $(RECOVER_RESULTS)/6_final.odb $(ROOT)/flow/leakage_report.tcl
	@mkdir -p $(@D)
	$(ORFS_RECOVER) run RUN_SCRIPT=$(ROOT)/flow/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_final \
	  LEAKAGE_ODB=$(RECOVER_RESULTS)/6_final.odb LEAKAGE_SDC=$(RECOVER_RESULTS)/6_final.sdc \
	  LEAKAGE_SPEF=$(RECOVER_RESULTS)/5_6_recover_before.spef LEAKAGE_REPORT=$@ LEAKAGE_SLACK=$(RECOVER_REPORTS)/slack_final.tsv
	test -s $@

leakage: $(LEAKAGE_START) $(LEAKAGE_FINAL)
	tclsh $(ROOT)/scripts/check_leakage.tcl $(LEAKAGE_START) $(LEAKAGE_FINAL)

recover-finish: $(RECOVER_RESULTS)/6_final.gds $(LEAKAGE_START) $(LEAKAGE_FINAL)

# the first pass of detailed routing alone, in a work folder of its own, so that the
# router's violation report after it gives the places of the first pass's violations
# (runs/route-10-routability.rst). It reads a copy of the global-route database of
# DRT_PASS_SOURCE and never writes into the flow's own folders. The step itself ends in
# an error, since a routing with violations is left; the report is what it is run for.
# Antenna repair after it is skipped, since a repair would route again and overwrite the
# report. The router's end iteration names the last pass it runs, counting from 0.
DRT_PASS_SOURCE ?= $(RESULTS)
DRT_PASS_WORK ?= $(ROOT)/build/drt-pass
DRT_PASS_RESULTS = $(DRT_PASS_WORK)/results/asap7/mce/base

.PHONY: drt-first-pass
drt-first-pass:
	rm -rf $(DRT_PASS_WORK)
	mkdir -p $(DRT_PASS_RESULTS)
	cp $(DRT_PASS_SOURCE)/5_1_grt.odb $(DRT_PASS_SOURCE)/5_1_grt.sdc $(DRT_PASS_RESULTS)/
	-$(call orfs_in,base) WORK_HOME=$(DRT_PASS_WORK) SKIP_ANTENNA_REPAIR_POST_DRT=1 DETAILED_ROUTE_ARGS="-droute_end_iter 0 -verbose 1" do-5_2_route
	test -s $(DRT_PASS_WORK)/reports/asap7/mce/base/5_route_drc.rpt
	grep -q "Start 0th optimization iteration" $(DRT_PASS_WORK)/logs/asap7/mce/base/5_2_route.log
	! grep -q "Start 1st optimization iteration" $(DRT_PASS_WORK)/logs/asap7/mce/base/5_2_route.log
	test "$$(grep -c "^detailed_route " $(DRT_PASS_WORK)/logs/asap7/mce/base/5_2_route.log)" = 1

# any stage of the flow by its own name, for a restart from the saved database
# (make orfs-do-3_5_place_dp, make orfs-clean_place)
orfs-%:
	$(ORFS) $*

# own simulations outside the bench
.PHONY: fourstate long walker scan-sim scan-sim-fault
fourstate:
	sh tests/fourstate/run.sh

long:
	sh tests/long/run.sh

# the hazard cases of the scrubber and of the successor reads of a dead refill
walker:
	sh tests/walker/run.sh

# scan shift through every chain of the final netlist (a .odb is accepted)
SCAN_NETLIST ?= $(RECOVER_RESULTS)/6_final.v

scan-sim:
	sh tests/scan/run.sh $(SCAN_NETLIST)

# breaks chain 3 in a copy of the database (6_final.odb beside 6_final.v) and expects the failure
scan-sim-fault:
	sh tests/scan/run.sh --fault $(SCAN_NETLIST)

# layout picture of the placed database (needs a display: xvfb-run)
.PHONY: picture
picture:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_WIRES=false PICTURE_POWER=false PICTURE_WIDTH=1200 PICTURE_FILE=$(FLOW_WORK)/place.png xvfb-run -a openroad -exit flow/picture.tcl

# layout picture of the final database with its signal and clock wires
.PHONY: picture-final
picture-final:
	PICTURE_ODB=$(RECOVER_RESULTS)/6_final.odb PICTURE_WIRES=true PICTURE_POWER=false PICTURE_WIDTH=1200 PICTURE_FILE=$(FLOW_WORK)/final.png xvfb-run -a openroad -exit flow/picture.tcl

# the CI sequence
include ci.mk
include flow/handoff.mk
