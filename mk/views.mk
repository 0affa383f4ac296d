# hand-off views of the routed revisions, for chip integration
VIEWS := $(BUILD)/views
VIEWS_REVISIONS ?= a b
VIEWS_THREADS ?= 4
VIEWS_SELFTEST_REVISION ?= a

# revision B is a timing ECO of A, each signed off at its own clk period
views_results_a = $(REVA)
views_results_b = $(REVB)
views_period_a = 8.68
views_period_b = 8.333

VIEWS_TARGETS := $(addprefix views-,$(VIEWS_REVISIONS))

.PHONY: views views-check views-selftest $(VIEWS_TARGETS)

# Built from the flow's 6_final results as they stand, so no flow target is
# a prerequisite. make -j2 views builds both revisions at once.
views: $(VIEWS_TARGETS)

$(VIEWS_TARGETS): views-%:
	@echo "views $*: from $(views_results_$*), clk $(views_period_$*) ns"
	VIEWS_REVISION=$* VIEWS_RESULTS=$(views_results_$*) VIEWS_PERIOD=$(views_period_$*) VIEWS_OUT=$(VIEWS)/$* \
	  VIEWS_THREADS=$(VIEWS_THREADS) OPENROAD_EXE=$(OPENROAD) RCX_RULES=$(RCX_RULES) sh scripts/views/build.sh
	VIEWS_PERIOD=$(views_period_$*) VIEWS_THREADS=$(VIEWS_THREADS) OPENROAD_EXE=$(OPENROAD) \
	  sh scripts/views/check.sh $(VIEWS)/$*

# the read-back check alone, on views already built
views-check:
	@status=0; $(foreach revision,$(VIEWS_REVISIONS), \
	  VIEWS_PERIOD=$(views_period_$(revision)) VIEWS_THREADS=$(VIEWS_THREADS) OPENROAD_EXE=$(OPENROAD) \
	    sh scripts/views/check.sh $(VIEWS)/$(revision) || status=1;) \
	exit $$status

# the check must fail on a broken copy of a view, and on an abstract of the
# old kind written from the same database
views-selftest:
	VIEWS_PERIOD=$(views_period_$(VIEWS_SELFTEST_REVISION)) VIEWS_THREADS=$(VIEWS_THREADS) OPENROAD_EXE=$(OPENROAD) \
	  SELFTEST_DIR=$(VIEWS)/scratch/selftest SELFTEST_DB=$(views_results_$(VIEWS_SELFTEST_REVISION))/6_final.odb \
	  sh scripts/views/selftest.sh $(VIEWS)/$(VIEWS_SELFTEST_REVISION)
