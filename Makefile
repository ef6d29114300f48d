# Mosaic gateway build and test targets
#
# make test       what CI runs: lint, model tests, unit and top-level
#                 testbenches, synthesis and device packing
# make release    full-size flow outside CI (place and route on four seeds,
#                 bitstream, checks), from committed files only
# make coverage   line coverage of the RTL over the top-level runs
# make netlist-smoke  top-level smoke test on the synthesized netlist

SHELL     := /bin/bash
PYTHON    ?= python3
BUILD     := build
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

RTL_DIRS  := rtl/cdc rtl/eth rtl/sdram rtl/header rtl/lane rtl/host rtl/top
RTL       := $(foreach d,$(RTL_DIRS),$(sort $(wildcard $(d)/*.v)))
TOP       := gateway_top
SIM_ECP5  := $(sort $(wildcard tb/ecp5/*.v))
TB        := scripts/run_tb.sh

.PHONY: test lint flow-check tables-check cases-check model-test sim-units sim-top \
        synth pack release pnr ooc coverage cases-full model mutants netlist-smoke clean

test: lint flow-check tables-check model-test cases-check sim-units sim-top synth pack mutants
	@echo "make test: all checks passed"

# constraints and flow settings
flow-check:
	$(PYTHON) scripts/pinplan.py --check
	$(PYTHON) scripts/check_flow.py

# lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Irtl/gen --top-module $(TOP) \
	    $(SIM_ECP5) $(RTL)

# generated tables and cases are reproducible
tables-check:
	$(PYTHON) -m mosaic.tables --check

cases-check:
	$(PYTHON) scripts/make_cases.py --check tests/cases

model-test:
	$(PYTHON) -m pytest -q tests/model

# unit testbenches
include tb/units.mk

sim-units: $(UNIT_TBS)

# top level: the short layouts, stalls, errors and a soft reset of each domain
TOP_MK := $(MAKE) --no-print-directory -f tb/top/top.mk

sim-top:
	$(TOP_MK) -j4 CASE=short
	$(TOP_MK) -j4 case-stall case-lost_datagram case-crc_error case-qp_seam \
	    case-intra_row_fail reset-sys reset-lane reset-rx_a reset-rx_b
	$(TOP_MK) -j4 case-silent_sources case-silent_commit case-late_rejoin case-stall_live \
	    case-many_segments case-pictures_count case-two_lane_errors case-lane_reset_inflight \
	    case-sys_reset_fetch
	$(TOP_MK) -j4 case-late_rejoin_wide case-mismatch_rejoin case-mismatch_rejoin_order \
	    case-join_latency case-join_latency_lane_reset case-stopped_latency case-late_pictures_count \
	    case-sys_reset_header case-sys_reset_lost_rows case-sys_reset_behind case-sys_reset_queued \
	    case-move_slow_header case-bin_limit

# synthesis and packing
synth:
	flow/synth.sh

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/gateway.lpf \
	    --json $(BUILD)/synth/$(TOP).json --pack-only --log $(BUILD)/synth/pack.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/synth/pack.log

# outside CI
release: pnr
pnr: synth
	flow/pnr.sh

ooc:
	flow/ooc.sh

# line coverage of the RTL over every top-level case and reset run
COV_DIR := $(BUILD)/sim/top-cov
coverage:
	$(TOP_MK) -j4 COV=1 CASE=all
	$(TOP_MK) -j4 COV=1 resets
	verilator_coverage --write-info $(COV_DIR)/coverage.info $(COV_DIR)/*/coverage.dat
	$(PYTHON) scripts/coverage_report.py $(COV_DIR)/coverage.info --list 12

# The cell models are checked against the RTL on a small probe design first,
# so that a smoke failure points at the design and not at a model.
netlist-smoke: synth
	tb/netlist/run_cells.sh
	tb/netlist/run_smoke.sh

cases-full:
	$(PYTHON) scripts/make_cases.py --full $(BUILD)/cases-full

model:
	$(MAKE) -f formal/murphi.mk

# Four top-level cases are among the checks, and each builds the whole design
# in Verilator (about 4 minutes alone, up to 8 under the rest of make test), so
# they get more jobs and a longer time-out than the script's defaults.
mutants:
	$(PYTHON) scripts/mutants.py --run --jobs 5 --timeout 1800

clean:
	rm -rf $(BUILD)/sim $(BUILD)/synth
