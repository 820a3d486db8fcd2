HANDOFF_ODB ?= $(RECOVER_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RECOVER_RESULTS)/6_final.gds
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_CORES ?= 4
HANDOFF_MODEL_SDC ?= $(ROOT)/constraints/func.sdc

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_VIEWS = $(HANDOFF_DIR)/mce.gds \
                $(HANDOFF_DIR)/mce.lef \
                $(HANDOFF_DIR)/mce.v \
                $(HANDOFF_DIR)/mce_pg.v \
                $(HANDOFF_DIR)/mce_slow.spef \
                $(HANDOFF_DIR)/mce_fast.spef \
                $(HANDOFF_DIR)/mce_typical.spef \
                $(HANDOFF_DIR)/mce_slow.lib \
                $(HANDOFF_DIR)/mce_fast.lib \
                $(HANDOFF_DIR)/mce_typical.lib \
                $(HANDOFF_DIR)/func.sdc \
                $(HANDOFF_DIR)/shift.sdc

# each session runs inside ORFS for the platform's settings, with its work folder moved
# out of the flow's own. The scripts' settings go on its command line, where they
# override any of the same name that reach it from this make's command line.
HANDOFF_RUN = $(ORFS) run WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_CORES) HANDOFF_ODB=$(abspath $(HANDOFF_ODB))

define handoff_check
@for view in $(1); do \
  test -s $$view || { echo "handoff: $$view is missing or empty"; rm -f $$view; exit 1; }; \
done
endef

.PHONY: handoff handoff-clean
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

handoff-clean:
	rm -rf $(HANDOFF_DIR)

$(HANDOFF_DIR)/mce.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_check,$@)

$(HANDOFF_DIR)/mce.lef: $(HANDOFF_ODB) $(ROOT)/scripts/handoff_abstract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_LEF=$@ RUN_SCRIPT=$(ROOT)/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(call handoff_check,$@)

$(HANDOFF_DIR)/mce.v $(HANDOFF_DIR)/mce_pg.v &: $(HANDOFF_ODB) $(ROOT)/scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_NETLIST=$(HANDOFF_DIR)/mce.v HANDOFF_POWER_NETLIST=$(HANDOFF_DIR)/mce_pg.v \
	  RUN_SCRIPT=$(ROOT)/scripts/handoff_netlist.tcl RUN_LOG_NAME_STEM=netlist
	$(call handoff_check,$(HANDOFF_DIR)/mce.v $(HANDOFF_DIR)/mce_pg.v)

$(HANDOFF_DIR)/mce_%.spef: $(HANDOFF_ODB) $(ROOT)/scripts/handoff_spef.tcl
	@mkdir -p $(@D)
	$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_SPEF=$@ RUN_SCRIPT=$(ROOT)/scripts/handoff_spef.tcl RUN_LOG_NAME_STEM=spef_$*
	$(call handoff_check,$@)

# one corner a session: with both loaded, the fast model takes the slow clock-to-output
$(HANDOFF_DIR)/mce_%.lib: $(HANDOFF_DIR)/mce_%.spef $(HANDOFF_WORK)/model.sdc $(ROOT)/scripts/handoff_liberty.tcl
	$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_LIBERTY=$@ \
	  RUN_SCRIPT=$(ROOT)/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=liberty_$*
	$(call handoff_check,$@)

# write_timing_model counts an input's driving cell into every arc from it, the clock
# port's too, so the model is written from the functional SDC without set_driving_cell.
# The integration supplies its own drivers.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_MODEL_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@
	$(call handoff_check,$@)

$(HANDOFF_DIR)/%.sdc: $(ROOT)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_check,$@)

# sign-off from a clean checkout
# signoff/mce_recover.toml reads the synthesized netlist of FLOW_VARIANT, the ECO stage's
# routed database as the frozen start and the recovery's final database under build/flow,
# so FLOW_WORK and the variants keep their defaults here. Every variant is cleared first,
# because the hook scripts are no prerequisites of the flow's stages and a changed hook
# would otherwise not rebuild. signoff/mce.toml judges release 1.0's database, the ECO
# stage's own final one, and is not run here.
SIGNOFF_CONFIG ?= signoff/mce_recover.toml
SIGNOFF_OUT ?= build/signoff/mce-recover
# the release run adds --release, under which an open item fails
SIGNOFF_ARGS ?=
SIGNOFF_ODB = $(RECOVER_RESULTS)/6_final.odb

# the specification's 52% target, with the floorplan check's 54% ceiling after routing,
# leaves standard cells at most 43% of this outline's core outside the macros
# (34,697 of 43,124 um2). Derive it again if the outline changes.
UTILIZATION_MAX_PCT ?= 43

# make runs any recipe that names the make variable itself even under -n, and would then
# run every check below, so the flow is called through these variables. The ECO stage
# stands between routing and the recovery, and the recovery ahead of the finishing stages.
SIGNOFF_FLOW = $(MAKE) --no-print-directory flow-clean && \
  $(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(ECO_VARIANT) && \
  $(MAKE) --no-print-directory flow-clean FLOW_VARIANT=$(RECOVER_VARIANT) && \
  $(ORFS) $(RESULTS)/5_route.odb && $(MAKE) --no-print-directory eco
SIGNOFF_RECOVER = $(MAKE) --no-print-directory recover-finish

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_OUT)); \
	passed=0; failed=0; \
	step() { \
	  name=$$1; shift; \
	  echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "== $$name: PASS"; \
	  else failed=$$((failed + 1)); echo "== $$name: FAIL"; fi; \
	}; \
	flow() { \
	  test -n "$(FLOW_SDC)" || { echo "no flow SDC under constraints/"; return 1; }; \
	  $(SIGNOFF_FLOW); \
	}; \
	recover() { \
	  $(SIGNOFF_RECOVER); \
	}; \
	judged() { \
	  signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	  cat $(SIGNOFF_OUT).log; \
	  [ $$status -eq 0 ] && tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS'; \
	}; \
	step "four-state simulation" sh tests/fourstate/run.sh; \
	step "flow to the ECO stage" flow; \
	step "leakage recovery to GDS" recover; \
	step "sign-off" judged; \
	step "floorplan and scan targets" env ODB=$(SIGNOFF_ODB) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl; \
	step "Vt mix" env VT_INPUT=$(SIGNOFF_ODB) openroad -no_init -exit scripts/check_vt.tcl; \
	step "routed utilization" env ODB=$(SIGNOFF_ODB) UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT) \
	  openroad -no_init -exit scripts/check_utilization.tcl; \
	step "scan shift simulation" sh tests/scan/run.sh $(SCAN_NETLIST); \
	step "flavour only" env START_ODB=$(ECO_RESULTS)/5_route.odb FINAL_ODB=$(SIGNOFF_ODB) \
	  openroad -no_init -exit scripts/check_flavour.tcl; \
	step "leakage target" tclsh scripts/check_leakage.tcl $(LEAKAGE_START) $(LEAKAGE_FINAL); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# order port pin table for the gateway, from the final database
PIN_ORDER_ODB ?= $(HANDOFF_ODB)

.PHONY: pin-order
pin-order: $(HANDOFF_DIR)/order_port_pins.rst

$(HANDOFF_DIR)/order_port_pins.rst: $(PIN_ORDER_ODB) $(ROOT)/scripts/pin_order.tcl
	@mkdir -p $(@D)
	ODB=$(PIN_ORDER_ODB) PIN_ORDER=$@ openroad -no_init -threads $(HANDOFF_CORES) -exit $(ROOT)/scripts/pin_order.tcl
	$(call handoff_check,$@)

# static drop maps of both rails from a sign-off output folder. The specification's
# limit stands at 1.25 times the fill storm's power, and the drop is linear in the current,
# so the maps scale the storm's own analysis.
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_FACTOR ?= 1.25
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(HANDOFF_DIR)
	$(IR_PYTHON) $(ROOT)/scripts/ir_map.py $(IR_SIGNOFF) VDD $(HANDOFF_DIR)/ir_vdd.png --factor $(IR_FACTOR) --config $(ROOT)/$(SIGNOFF_CONFIG)
	$(IR_PYTHON) $(ROOT)/scripts/ir_map.py $(IR_SIGNOFF) VSS $(HANDOFF_DIR)/ir_vss.png --factor $(IR_FACTOR) --config $(ROOT)/$(SIGNOFF_CONFIG)

# timing excerpt of a sign-off run, in both modes at every corner, as runs/NAME-timing.rst
TIMING_SIGNOFF ?= $(SIGNOFF_OUT)
TIMING_MODES ?= func shift
TIMING_CORNERS ?= SS TT FF

.PHONY: timing-excerpt
timing-excerpt:
	@test -n "$(TIMING_RUN)" || { echo "timing-excerpt: name the run, for example TIMING_RUN=route-4"; exit 1; }
	tclsh $(ROOT)/scripts/timing_excerpt.tcl --from $(TIMING_SIGNOFF) --run $(TIMING_RUN) \
	  --modes "$(TIMING_MODES)" --corners "$(TIMING_CORNERS)" --out $(ROOT)/runs/$(TIMING_RUN)-timing.rst
