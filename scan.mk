# scan shift simulation of every chain

# the placed databases by default, the routed ones with SCAN_STAGE=6_final
SCAN_STAGE ?= 4_place
SCAN_THREADS ?= 3
SCAN_ANTENNA_DB ?= build/sbf_antenna/$(SCAN_STAGE).odb
SCAN_TOP_DB ?= build/sbf_top/$(SCAN_STAGE).odb
SCAN_ANTENNA_NETLIST ?= build/scan/sbf_antenna_$(basename $(notdir $(SCAN_ANTENNA_DB))).v
SCAN_TOP_NETLIST ?= build/scan/sbf_top_$(basename $(notdir $(SCAN_TOP_DB))).v
# the chains are stitched by location at placement and again in the tree's order at the clock
# stage, whose logs list their lengths
SCAN_LOG = $(if $(filter 4_place,$(SCAN_STAGE)),4_place,5_clock).log
SCAN_ANTENNA_LOG ?= build/sbf_antenna/logs/$(SCAN_LOG)
SCAN_TOP_LOG ?= build/sbf_top/logs/$(SCAN_LOG)

SCAN_OPENROAD = openroad -exit -no_splash -threads $(SCAN_THREADS)
scan_env = ANTENNA_NETLIST=$(SCAN_ANTENNA_NETLIST) ANTENNA_LOG=$(SCAN_ANTENNA_LOG) \
	TOP_NETLIST=$(SCAN_TOP_NETLIST) TOP_LOG=$(SCAN_TOP_LOG) THREADS=$(SCAN_THREADS)

.PHONY: scan-sim scan-sim-sbf_antenna scan-sim-sbf_top scan-sim-fault scan-sim-fault-stage \
	scan-sim-fault-clamp

# netlists of either level from its database
build/scan/sbf_antenna_%.v: build/sbf_antenna/%.odb tests/scan/netlist.tcl
	@mkdir -p build/scan/logs
	env BLOCK=sbf_antenna IN=$< OUT=$@.part $(SCAN_OPENROAD) tests/scan/netlist.tcl \
		> build/scan/logs/$(basename $(notdir $@)).log 2>&1
	mv $@.part $@

build/scan/sbf_top_%.v: build/sbf_top/%.odb tests/scan/netlist.tcl
	@mkdir -p build/scan/logs
	env BLOCK=sbf_top IN=$< OUT=$@.part $(SCAN_OPENROAD) tests/scan/netlist.tcl \
		> build/scan/logs/$(basename $(notdir $@)).log 2>&1
	mv $@.part $@

scan-sim-sbf_antenna: $(SCAN_ANTENNA_NETLIST)
	env $(scan_env) tests/scan/run.sh sbf_antenna

scan-sim-sbf_top: $(SCAN_ANTENNA_NETLIST) $(SCAN_TOP_NETLIST)
	env $(scan_env) tests/scan/run.sh sbf_top

# one level after the other, to stay within the thread count
scan-sim:
	$(MAKE) --no-print-directory scan-sim-sbf_antenna
	$(MAKE) --no-print-directory scan-sim-sbf_top

# both benches must fail on their bad inputs
scan-sim-fault:
	$(MAKE) --no-print-directory scan-sim-fault-stage
	$(MAKE) --no-print-directory scan-sim-fault-clamp

# the partition with one flop of chain 1 bypassed, where chain 1 alone must fail
scan-sim-fault-stage: $(SCAN_ANTENNA_DB)
	@mkdir -p build/scan/logs
	env BLOCK=sbf_antenna IN=$(SCAN_ANTENNA_DB) OUT=build/scan/cases/scan_broken_stage.v \
		$(SCAN_OPENROAD) tests/cases/scan_broken_stage.tcl > build/scan/logs/scan_broken_stage.log 2>&1
	if env $(scan_env) ANTENNA_NETLIST=build/scan/cases/scan_broken_stage.v OUT=build/scan/cases/broken_stage \
		tests/scan/run.sh sbf_antenna; then \
		echo "scan-sim-fault-stage: the bypassed flop was not caught"; exit 1; \
	fi
	grep "^scan: FAIL, 1 of 4 chains failed" build/scan/cases/broken_stage/run.log
	grep "^chain  1 .* FAIL$$" build/scan/cases/broken_stage/run.log
	@echo "scan-sim-fault-stage: the bypassed flop was caught"

# The top with the clamp enable taken from the clamp register alone, as before the fix of case R4
# (Design review, First review). With the register held at 1 every chain of partitions 4 to 7
# must fail, and in the first shift, where the register takes random values, as well.
scan-sim-fault-clamp: $(SCAN_ANTENNA_NETLIST) $(SCAN_TOP_DB)
	@mkdir -p build/scan/logs
	env BLOCK=sbf_top IN=$(SCAN_TOP_DB) OUT=build/scan/cases/scan_clamp_unfixed.v \
		$(SCAN_OPENROAD) tests/cases/scan_clamp_unfixed.tcl > build/scan/logs/scan_clamp_unfixed.log 2>&1
	grep "^scan_clamp_unfixed:" build/scan/logs/scan_clamp_unfixed.log
	if env $(scan_env) TOP_NETLIST=build/scan/cases/scan_clamp_unfixed.v OUT=build/scan/cases/clamp_unfixed \
		tests/scan/run.sh sbf_top; then \
		echo "scan-sim-fault-clamp: the unfixed clamp enable was not caught"; exit 1; \
	fi
	grep "^clamp register at 1 on \([0-9]*\) of \1 cycles" build/scan/cases/clamp_unfixed/run.log
	grep "^scan: FAIL, 32 of 71 checks failed" build/scan/cases/clamp_unfixed/run.log
	@echo "scan-sim-fault-clamp: the unfixed clamp enable was caught"
