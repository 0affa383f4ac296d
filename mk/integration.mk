# tables of doc/integration.rst, from revision A's routed database
INTEGRATION_TABLES ?= doc/integration_tables.rst
INTEGRATION_SELFTEST_DIR ?= $(BUILD)/integration_selftest

.PHONY: integration-tables integration-tables-selftest

# RELEASE_RUN names the run that built the database (release-1.0, for example)
integration-tables:
	$(if $(RELEASE_RUN),,$(error RELEASE_RUN must name the run that built $(REVA)/6_final.odb))
	ROUTED_DB=$(REVA)/6_final.odb OUT=$(INTEGRATION_TABLES) RUN_NAME=$(RELEASE_RUN) \
	  $(OPENROAD_RUN) scripts/integration_tables.tcl

# The generator must write the tables of the intact database and refuse it
# with the west pins, one sram or the VDD straps taken out, each for its own
# reason and without leaving a file.
integration_selftest_cases := west-pins sram straps
integration_refusal_west-pins := no signal pins on the west edge
integration_refusal_sram := srams missing: u_fft.u_store2.u_macro
integration_refusal_straps := no TopMetal1 straps on VDD

integration-tables-selftest:
	@mkdir -p $(INTEGRATION_SELFTEST_DIR)
	@ROUTED_DB=$(REVA)/6_final.odb OUT=$(INTEGRATION_SELFTEST_DIR)/intact.rst RUN_NAME=selftest \
	  $(OPENROAD_RUN) scripts/integration_tables.tcl > $(INTEGRATION_SELFTEST_DIR)/intact.log 2>&1 \
	  || { tail -3 $(INTEGRATION_SELFTEST_DIR)/intact.log; echo "integration-tables-selftest: the intact database failed"; exit 1; }
	@status=0; $(foreach case,$(integration_selftest_cases), \
	  log=$(INTEGRATION_SELFTEST_DIR)/$(case).log; out=$(INTEGRATION_SELFTEST_DIR)/$(case).rst; \
	  if SELFTEST_REMOVE=$(case) ROUTED_DB=$(REVA)/6_final.odb OUT=$$out RUN_NAME=selftest \
	    $(OPENROAD_RUN) scripts/integration_tables.tcl > $$log 2>&1; then \
	    echo "integration-tables-selftest: $(case) taken out, and the tables were written"; status=1; \
	  elif grep -qF "$(integration_refusal_$(case))" $$log && [ ! -e $$out ]; then \
	    echo "integration-tables-selftest: $(case) taken out, refused as it must: $(integration_refusal_$(case))"; \
	  else \
	    echo "integration-tables-selftest: $(case) taken out, failed for another reason (see $$log)"; status=1; \
	  fi;) \
	exit $$status
