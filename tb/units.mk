# Unit testbenches run by make sim-units; each runner fails on a missing
# tool, a build error or any failing check.

UNIT_TBS := tb-eth tb-sdram tb-host tb-header tb-lane-decode tb-lane

.PHONY: $(UNIT_TBS)

tb-eth:
	bash tb/eth/run_tests.sh

tb-sdram:
	$(PYTHON) tb/sdram/run_sdram_tests.py

tb-host:
	bash tb/host/run_tests.sh

tb-header:
	bash tb/header/run.sh

tb-lane-decode:
	bash tb/lane_dec/run.sh

tb-lane:
	bash tb/lane/run_tests.sh
