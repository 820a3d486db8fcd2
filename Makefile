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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	RTL_FILES="$(RTL_FILES)" \
	FLOW_SDC=$(FLOW_SDC) \
	FLOW_DIR=$(ROOT)/flow \
	SCAN_DIR=$(ROOT)/scripts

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

# timing ECO on the routed database by threshold-voltage swaps, as its own stage between
# routing and finishing: 5_4_eco.odb replaces 5_route.odb, and the finishing stages follow
.PHONY: eco
eco:
	rm -f $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_4_eco_before.spef
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(RESULTS)/5_4_eco_before.spef
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

# any stage of the flow by its own name, for a restart from the saved database
# (make orfs-do-3_5_place_dp, make orfs-clean_place)
orfs-%:
	$(ORFS) $*

# own simulations outside the bench
.PHONY: fourstate long scan-sim scan-sim-fault
fourstate:
	sh tests/fourstate/run.sh

long:
	sh tests/long/run.sh

# scan shift through every chain of the final netlist (a .odb is accepted)
SCAN_NETLIST ?= $(RESULTS)/6_final.v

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
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_WIRES=true PICTURE_POWER=false PICTURE_WIDTH=1200 PICTURE_FILE=$(FLOW_WORK)/final.png xvfb-run -a openroad -exit flow/picture.tcl

# the CI sequence
include ci.mk
include flow/handoff.mk
