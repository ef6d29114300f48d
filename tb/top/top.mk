# Top-level testbench runs
#
# make -f tb/top/top.mk CASE=<name>     one case from tests/cases, then the checker
# make -f tb/top/top.mk CASE=short      the CI set
# make -f tb/top/top.mk CASE=all        every case
# make -f tb/top/top.mk resets          soft reset of each domain in mid-traffic, and the
#                                       cases that reset a domain at a set time
# make -f tb/top/top.mk reset-x         four-state run after reset (Icarus)
# make -f tb/top/top.mk -j2 rate        full-rate cases with the lane report (long)
#
# The CI set is grid4x4 and single1080 cut to pictures 0 (IDR) and 1 (P),
# and two_mosaics with pictures 0 to 2 (IDR, P, P), plus the four-state run,
# the self-tests of the checker and of the lane efficiency script, and a run
# with a wrong register expect that must fail.

SHELL   := /bin/bash
PYTHON  ?= python3
CASE    ?= short
COV     ?= 0
# LATENCY=--latency applies the latency check to every case, not only to
# the cases that ask for it
LATENCY ?=
CHECK   := $(PYTHON) scripts/check_top_output.py
EFFICIENCY := $(PYTHON) scripts/lane_efficiency.py
export PYTHONPATH := $(CURDIR)/model

RTL_DIRS := rtl/cdc rtl/eth rtl/sdram rtl/header rtl/lane rtl/host rtl/top
RTL      := $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*.v)))
MODELS   := $(sort $(wildcard tb/ecp5/*.v)) \
            tb/bfm/rgmii_tx_bfm.v tb/bfm/rgmii_rx_bfm.v tb/bfm/qspi_bfm.v tb/bfm/sdram_model.v
UNITS    := gateway_top host_port eth_rx eth_tx stream_parser mosaic_assembler sdram_ctrl \
            header_unit lane lane_decode lane_encode

# pictures kept in the CI set
ifeq ($(CASE),short)
LAST_grid4x4    := 1
LAST_single1080 := 1
endif

# Soft reset runs: case, picture in whose middle the reset starts, and how
# long it is held. The hold covers a few port A frames, so that an rx_a or
# clk_sys reset really drops some.
RESET_CASE    := stall
RESET_PICTURE := 2
RESET_HOLD_US := 300
RESET_DOMAINS := sys lane rx_a rx_b
DOMAIN_sys    := 0
DOMAIN_lane   := 1
DOMAIN_rx_a   := 2
DOMAIN_rx_b   := 3

# COV=1 builds a line-coverage model apart, and every run leaves its
# coverage.dat in its folder
ifeq ($(COV),1)
SIM       := build/sim/top-cov
COV_FLAGS := --coverage-line
else
SIM       := build/sim/top
COV_FLAGS :=
endif

# full-rate cases, written by make_cases.py --rate
RATE_DIR   := build/cases-rate
RATE_CASES := rate_mixed rate_intra

SHORT := grid4x4 single1080 two_mosaics
ALL   := $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/case.json))))

ifeq ($(CASE),short)
RUNS := $(SHORT)
EXTRA := self-test reset-x expect-self-test
else ifeq ($(CASE),all)
RUNS := $(ALL)
EXTRA :=
else
RUNS := $(CASE)
EXTRA :=
endif

.PHONY: all self-test expect-self-test reset-x resets units rate $(addprefix case-,$(ALL)) \
        $(addprefix reset-,$(RESET_DOMAINS)) $(addprefix rate-,$(RATE_CASES))

all: $(addprefix case-,$(RUNS)) $(EXTRA)

# Every unit must exist before the build, so a missing one is named here
# instead of in a long elaboration error.
units:
	@for unit in $(UNITS); do \
	    grep -lqE "^\s*module\s+$$unit\b" $(RTL) || \
	        { echo "FAIL: unit $$unit is missing (no module $$unit in rtl/)"; exit 1; }; \
	done

# Verilator build, once for every run
$(SIM)/obj/tb_gateway: tb/top/tb_gateway.v $(RTL) $(MODELS) | units
	@mkdir -p $(SIM)
	@echo "verilator: building $@"
	@verilator --binary --timing -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style -j 4 $(COV_FLAGS) \
	    --top-module tb_gateway -Mdir $(SIM)/obj -o tb_gateway -Irtl/gen \
	    tb/top/tb_gateway.v $(MODELS) $(RTL) >$(SIM)/build.log 2>&1 \
	    || { tail -30 $(SIM)/build.log; echo "FAIL: tb_gateway did not build"; exit 1; }

# A run folder links rtl/, because the lanes read their tables from rtl/gen/
# relative to the working folder, and holds the case's frames without the
# comment lines, which the port A BFM does not read.
define run_folder
rm -rf $(1); mkdir -p $(1); ln -s $(CURDIR)/rtl $(1)/rtl; \
grep -v '^#' $(2)/frames.txt >$(1)/frames.txt
endef

# One case: simulate, then check whatever was captured, even after a
# simulation failure, so that the first mismatch is always reported.
$(addprefix case-,$(ALL)): case-%: $(SIM)/obj/tb_gateway
	@$(call run_folder,$(SIM)/$*,tests/cases/$*)
	@args=$$($(CHECK) --plusargs tests/cases/$* $(if $(LAST_$*),--last-picture $(LAST_$*))) \
	    || { echo "$$args"; exit 1; }; \
	( cd $(SIM)/$* && timeout 3600 ../obj/tb_gateway $$args +capture=port_b.txt \
	    +capture_times=port_b_times.txt ) >$(SIM)/$*/sim.log 2>&1; sim=$$?; \
	grep -A1 "^FAIL: register" $(SIM)/$*/sim.log | grep -v "^--" | head -24; \
	tail -4 $(SIM)/$*/sim.log; \
	resets=; [ -f $(SIM)/$*/resets.txt ] && resets="--resets $(SIM)/$*/resets.txt"; \
	$(CHECK) tests/cases/$* $(SIM)/$*/port_b.txt $(if $(LAST_$*),--last-picture $(LAST_$*)) \
	    $$resets --times $(SIM)/$*/port_b_times.txt $(LATENCY) >$(SIM)/$*/check.log 2>&1; \
	check=$$?; \
	grep -E "^(FAIL|first mismatch|port B|note|  )" $(SIM)/$*/check.log | head -14; \
	echo "$*: $$(tail -1 $(SIM)/$*/check.log)"; \
	[ $$sim -eq 0 ] && [ $$check -eq 0 ] || { echo "FAIL: case $*"; exit 1; }

# Soft reset of one domain in the middle of a picture of RESET_CASE, and the
# cases whose register program resets a domain at a set time
PROGRAM_RESETS := lane_reset_inflight sys_reset_fetch join_latency_lane_reset sys_reset_header \
                  sys_reset_lost_rows sys_reset_behind sys_reset_queued

resets: $(addprefix reset-,$(RESET_DOMAINS)) $(addprefix case-,$(PROGRAM_RESETS))

$(addprefix reset-,$(RESET_DOMAINS)): reset-%: $(SIM)/obj/tb_gateway
	@$(call run_folder,$(SIM)/reset_$*,tests/cases/$(RESET_CASE))
	@run=$(SIM)/reset_$*; \
	args=$$($(CHECK) --plusargs tests/cases/$(RESET_CASE) --reset-picture $(RESET_PICTURE)) \
	    || { echo "$$args"; exit 1; }; \
	( cd $$run && timeout 3600 ../obj/tb_gateway $$args +capture=port_b.txt \
	    +reset_domain=$(DOMAIN_$*) +reset_hold_us=$(RESET_HOLD_US) +reset_log=resets.txt ) \
	    >$$run/sim.log 2>&1; sim=$$?; \
	tail -4 $$run/sim.log; \
	$(CHECK) tests/cases/$(RESET_CASE) $$run/port_b.txt --resets $$run/resets.txt \
	    >$$run/check.log 2>&1; check=$$?; \
	grep -E "^(FAIL|first mismatch|port B|note|  )" $$run/check.log | head -14; \
	echo "reset $*: $$(tail -1 $$run/check.log)"; \
	[ $$sim -eq 0 ] && [ $$check -eq 0 ] || { echo "FAIL: reset of $*"; exit 1; }

# Full-rate runs: cases from make_cases.py --rate under build/, each checked
# bit for bit and then measured for lane efficiency and lane time
rate: $(addprefix rate-,$(RATE_CASES))

$(RATE_DIR)/%/case.json: scripts/make_cases.py $(wildcard model/mosaic/*.py)
	$(PYTHON) scripts/make_cases.py --rate $(RATE_DIR) --only $* --jobs 2

$(addprefix rate-,$(RATE_CASES)): rate-%: $(RATE_DIR)/%/case.json $(SIM)/obj/tb_gateway
	@$(call run_folder,$(SIM)/$*,$(RATE_DIR)/$*)
	@run=$(SIM)/$*; \
	args=$$($(CHECK) --plusargs $(RATE_DIR)/$*) || { echo "$$args"; exit 1; }; \
	( cd $$run && timeout 18000 ../obj/tb_gateway $$args +capture=port_b.txt \
	    +lane_report=lanes.txt ) >$$run/sim.log 2>&1; sim=$$?; \
	tail -4 $$run/sim.log; \
	$(CHECK) $(RATE_DIR)/$* $$run/port_b.txt >$$run/check.log 2>&1; check=$$?; \
	grep -E "^(FAIL|first mismatch|port B|  )" $$run/check.log | head -14; \
	echo "$*: $$(tail -1 $$run/check.log)"; \
	$(EFFICIENCY) $$run/lanes.txt --case $(RATE_DIR)/$* | tee $$run/efficiency.log; \
	efficiency=$${PIPESTATUS[0]}; \
	[ $$sim -eq 0 ] && [ $$check -eq 0 ] && [ $$efficiency -eq 0 ] || { echo "FAIL: rate run $*"; exit 1; }

# Four-state run after reset
reset-x: tb/top/tb_reset_x.v $(RTL) $(MODELS) | units
	@mkdir -p $(SIM)/reset_x
	@iverilog -g2012 -s tb_reset_x -o $(SIM)/reset_x/sim.vvp -Irtl/gen \
	    tb/top/tb_reset_x.v $(filter-out tb/bfm/rgmii% tb/bfm/sdram%,$(MODELS)) $(RTL) \
	    >$(SIM)/reset_x/build.log 2>&1 \
	    || { tail -30 $(SIM)/reset_x/build.log; echo "FAIL: tb_reset_x did not build"; exit 1; }
	@ln -sfn $(CURDIR)/rtl $(SIM)/reset_x/rtl
	@( cd $(SIM)/reset_x && timeout 1800 vvp -n sim.vvp ) >$(SIM)/reset_x/sim.log 2>&1; \
	status=$$?; grep -E "^(FAIL|tb_reset_x)" $(SIM)/reset_x/sim.log; \
	grep -qE "^tb_reset_x: [1-9][0-9]* passed, 0 failed" $(SIM)/reset_x/sim.log && [ $$status -eq 0 ] \
	    || { tail -5 $(SIM)/reset_x/sim.log; echo "FAIL: reset-x"; exit 1; }

self-test:
	$(CHECK) --self-test
	$(EFFICIENCY) --self-test

# The register program's expect command on picture 0 of a short case, with a
# right and a wrong read of ID: the run must fail on the wrong one alone.
EXPECT_CASE  := qp_seam
EXPECT_RUN   := $(SIM)/expect_self_test
EXPECT_WRONG := 4D4F5342

expect-self-test: $(SIM)/obj/tb_gateway
	@$(call run_folder,$(EXPECT_RUN),tests/cases/$(EXPECT_CASE))
	@mkdir -p $(EXPECT_RUN)/case && cp tests/cases/$(EXPECT_CASE)/* $(EXPECT_RUN)/case/
	@printf 'expect 0x000 0xFFFFFFFF 0x4D4F5341\nexpect 0x000 0xFFFFFFFF 0x$(EXPECT_WRONG)\n' \
	    >>$(EXPECT_RUN)/case/registers.txt
	@args=$$($(CHECK) --plusargs $(EXPECT_RUN)/case --last-picture 0) || { echo "$$args"; exit 1; }; \
	( cd $(EXPECT_RUN) && timeout 1800 ../obj/tb_gateway $$args +capture=port_b.txt ) \
	    >$(EXPECT_RUN)/sim.log 2>&1; sim=$$?; \
	log=$(EXPECT_RUN)/sim.log; \
	[ $$sim -ne 0 ] \
	    && [ $$(grep -c "^FAIL: register expect" $$log) -eq 1 ] \
	    && grep -qi "expect of 0x000 read 4d4f5341, want $(EXPECT_WRONG)" $$log \
	    && grep -qE "^tb_gateway: [1-9][0-9]* passed, 1 failed" $$log \
	    || { tail -8 $$log; echo "FAIL: expect-self-test"; exit 1; }; \
	echo "expect-self-test: the wrong expect alone fails the run"
