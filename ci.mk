CI_OUT ?= build/ci
CI_PLACED ?= build/flow/results/asap7/mce/ci/3_3_place_gp.odb

# every step runs even after an earlier one fails, so that one run lists every miss; a
# sign-off step passes only on its exit status and a verdict of PASS, OPEN or PARTIAL.
.PHONY: ci
ci:
	@mkdir -p $(CI_OUT); \
	passed=0; failed=0; \
	step() { \
	  name=$$1; shift; \
	  echo "== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "== $$name: PASS"; \
	  else failed=$$((failed + 1)); echo "== $$name: FAIL"; fi; \
	}; \
	judged() { \
	  out=$(CI_OUT)/$$1; shift; \
	  signoff run signoff/mce.toml -j 4 --out $$out "$$@" > $$out.log 2>&1; status=$$?; \
	  cat $$out.log; \
	  [ $$status -eq 0 ] && tail -n 1 $$out.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; \
	}; \
	step "sign-off: lock, design, bench, mutants, coverage" judged only --only lock,design,bench,mutants,coverage; \
	step "flow through global placement" $(MAKE) --no-print-directory ci-place; \
	step "sign-off: early constraints on the placed database" judged early --early $(CI_PLACED); \
	step "floorplan and scan targets" env ODB=$(CI_PLACED) FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
