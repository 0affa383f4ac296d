# revision A once it exists, else the base run's routed or placed database
DFT_DB ?= $(firstword $(wildcard $(REVA)/6_final.odb $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
POWER_SPEF ?=
DFT_THREADS ?= 4

.PHONY: scan-shift scan-shift-selftest idle-power gate-duty gate-compare gate-compare-selftest

scan-shift:
	SCAN_DB=$(DFT_DB) DFT_THREADS=$(DFT_THREADS) sh scripts/scan_shift/run.sh

# the check must fail on a netlist with one chain a flop short
scan-shift-selftest:
	SCAN_DB=$(DFT_DB) DFT_THREADS=$(DFT_THREADS) sh scripts/scan_shift/run.sh selftest

idle-power:
	POWER_DB=$(DFT_DB) POWER_SPEF=$(POWER_SPEF) DFT_THREADS=$(DFT_THREADS) sh scripts/idle_power/run.sh

# power by clock domain, idle power by part and register change duty, from
# the activity windows that idle-power leaves in POWER_OUT
POWER_OUT ?= build/dft_power/idle_power
POWER_TABLE_RUN ?= local

power-table:
	sh scripts/power_table/run.sh "$(DFT_DB)" "$(POWER_SPEF)" "$(POWER_OUT)" "$(POWER_TABLE_RUN)"

# share of cycles each root gate enable is high, from the RTL in the idle
# power script's two windows
gate-duty:
	DUTY_THREADS=$(DFT_THREADS) sh scripts/gate_duty/run.sh

# the locked testbench's ports, cycle by cycle, against the same RTL with the
# discriminator, lane, correlator, replay and chirp gates held open
gate-compare:
	DUTY_THREADS=$(DFT_THREADS) sh scripts/gate_duty/compare.sh

# the comparison must fail with a wake term of the chirp scheduler dropped
gate-compare-selftest:
	DUTY_THREADS=$(DFT_THREADS) sh scripts/gate_duty/compare.sh selftest
