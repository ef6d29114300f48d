#!/usr/bin/env python3
"""Builds and runs the SDRAM unit testbenches in Verilator and Icarus."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

CDC = ["rtl/cdc/cdc_sync_bit.v", "rtl/cdc/cdc_reset_sync.v", "rtl/cdc/cdc_async_fifo.v",
       "rtl/cdc/cdc_handshake.v"]
SDRAM = ["rtl/sdram/sdram_ctrl.v", "rtl/sdram/sdram_core.v", "rtl/sdram/sdram_phy.v",
         "rtl/sdram/sdram_write_buffer.v", "rtl/sdram/sdram_read_ports.v",
         "rtl/sdram/sdram_sequencer.v", "rtl/sdram/sdram_round_robin.v"]
MODEL = ["tb/bfm/sdram_model.v"]

# The testbench comes first so that its `timescale also covers the RTL in
# Icarus, which has no default timescale option.
CONTROLLER_SOURCES = ["tb/sdram/tb_sdram_ctrl.v"] + CDC + SDRAM + MODEL + [
    "tb/ecp5/ecp5_io_models.v", "tb/ecp5/oddrx1f_sim.v"]
CHECK_SOURCES = ["tb/sdram/tb_sdram_model_checks.v"] + MODEL

# case, message expected from the broken sequence, extra plusargs, simulators
MODEL_CASES = [
    ("power_up", "power-up wait violated", [], ("verilator", "icarus")),
    ("init_order", "initialization violated", [], ("verilator", "icarus")),
    ("trcd", "tRCD violated", [], ("verilator", "icarus")),
    ("trp", "tRP violated", [], ("verilator", "icarus")),
    ("tras", "tRAS violated", [], ("verilator", "icarus")),
    ("trc", "tRC violated", ["+period=4"], ("verilator", "icarus")),
    ("trrd", "tRRD violated", [], ("verilator", "icarus")),
    ("twr", "tWR violated", [], ("verilator", "icarus")),
    ("trfc", "tRFC violated", [], ("verilator", "icarus")),
    ("tmrd", "tMRD violated", [], ("verilator", "icarus")),
    ("refresh", "refresh interval violated", [], ("verilator", "icarus")),
    ("read_idle", "READ to an idle bank", [], ("verilator", "icarus")),
    ("write_idle", "WRITE to an idle bank", [], ("verilator", "icarus")),
    ("active_open", "ACTIVE to an open bank", [], ("verilator", "icarus")),
    ("refresh_open", "REFRESH with bank", [], ("verilator", "icarus")),
    ("turnaround", "bus turnaround violated", [], ("verilator", "icarus")),
    ("mode", "unsupported mode register value", [], ("verilator", "icarus")),
    ("setup", "tIS violated", [], ("verilator", "icarus")),
    ("hold", "tIH violated", [], ("verilator", "icarus")),
    ("data_setup", "tDS violated", [], ("verilator", "icarus")),
    ("data_hold", "tDH violated", [], ("verilator", "icarus")),
    # a floating bus is only visible to a four-state simulator
    ("write_unknown", "unknown write data", [], ("icarus",)),
    # a late REFRESH breaks no rule of the model, the testbench finds the loss
    ("retention", "contents lost", [], ("verilator", "icarus")),
]

# name, simulator, plusargs
CONTROLLER_RUNS = [
    ("lane_90mhz", "verilator", ["+cycles=200000", "+seed=1", "+io_tco=3.0"]),
    ("io_tco_2ns", "verilator", ["+cycles=80000", "+seed=2", "+io_tco=2.0"]),
    ("io_tco_4ns", "verilator", ["+cycles=80000", "+seed=3", "+io_tco=4.0"]),
    ("lane_166mhz", "verilator", ["+cycles=80000", "+seed=4", "+io_tco=3.0",
                                  "+lane_period=6.0"]),
    ("four_state", "icarus", ["+cycles=40000", "+seed=5", "+io_tco=3.0"]),
]

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=timeout, text=True)
        return result.returncode, result.stdout
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        return None, output + "\n(timed out after %d s)" % timeout


def sources(files):
    return [os.path.join(ROOT, name) for name in files]


def build(simulator, top, files, build_dir):
    os.makedirs(build_dir, exist_ok=True)
    log = os.path.join(build_dir, "%s_%s_build.log" % (top, simulator))
    if simulator == "verilator":
        binary = os.path.join(build_dir, "%s_verilator" % top, top)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
                   "--top-module", top, "-Mdir", os.path.dirname(binary), "-o", top]
        command += sources(files)
        runner = [binary]
    else:
        binary = os.path.join(build_dir, "%s.vvp" % top)
        command = ["iverilog", "-g2005", "-s", top, "-o", binary] + sources(files)
        runner = ["vvp", "-n", binary]
    code, output = run(command, build_dir, 900)
    with open(log, "w") as handle:
        handle.write(output)
    if code != 0:
        return None, "build failed, see %s" % log
    return runner, None


def check_case(runner, simulator, case, expected, extra, bad, build_dir):
    name = "model_%s_%s_%s" % (case, "bad" if bad else "good", simulator)
    command = runner + ["+case=%s" % case] + extra + (["+bad"] if bad else [])
    code, output = run(command, build_dir, 300)
    with open(os.path.join(build_dir, name + ".log"), "w") as handle:
        handle.write(output)
    messages = re.findall(r"sdram_model: [^\n]*", output)
    stops = messages or re.findall(r"tb_sdram_model_checks: [^\n]*", output)
    if bad:
        if code is None or code == 0:
            return name, "the run did not stop"
        if not stops or expected not in stops[0]:
            return name, "stopped with %r, expected %r" % (stops[:1], expected)
        return name, None
    if code != 0:
        return name, "exit code %s: %s" % (code, stops[:1])
    if messages or "ran to the end" not in output:
        return name, "did not run cleanly to the end"
    return name, None


def controller_run(runner, name, simulator, plusargs, build_dir):
    name = "controller_%s_%s" % (name, simulator)
    code, output = run(runner + plusargs, build_dir, 1800)
    with open(os.path.join(build_dir, name + ".log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if "MB/s" in line:
            print("    " + line.strip())
    summary = SUMMARY.findall(output)
    if code is None:
        return name, "timed out"
    if not summary:
        return name, "no summary line (exit code %s)" % code
    passed, failed = (int(value) for value in summary[-1])
    if code != 0 or failed != 0 or passed == 0:
        return name, "%d passed, %d failed, exit code %s" % (passed, failed, code)
    return name, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "rtl-sdram", "sim"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--skip-controller", action="store_true")
    parser.add_argument("--skip-model", action="store_true")
    args = parser.parse_args()

    results = []
    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            results.append(("tool_" + tool, "not found on PATH"))
    for name in CONTROLLER_SOURCES + CHECK_SOURCES:
        if not os.path.exists(os.path.join(ROOT, name)):
            results.append(("source_" + name, "missing"))

    if not results:
        jobs = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for simulator in ("verilator", "icarus"):
                if not args.skip_model:
                    runner, error = build(simulator, "tb_sdram_model_checks", CHECK_SOURCES,
                                          args.build_dir)
                    if error:
                        results.append(("build_model_checks_" + simulator, error))
                    else:
                        for case, expected, extra, simulators in MODEL_CASES:
                            if simulator in simulators:
                                for bad in (False, True):
                                    jobs.append(pool.submit(check_case, runner, simulator, case,
                                                            expected, extra, bad, args.build_dir))
                if not args.skip_controller:
                    runner, error = build(simulator, "tb_sdram_ctrl", CONTROLLER_SOURCES,
                                          args.build_dir)
                    if error:
                        results.append(("build_controller_" + simulator, error))
                    else:
                        for name, run_simulator, plusargs in CONTROLLER_RUNS:
                            if run_simulator == simulator:
                                jobs.append(pool.submit(controller_run, runner, name, simulator,
                                                        plusargs, args.build_dir))
            for job in jobs:
                results.append(job.result())

    failed = 0
    for name, error in results:
        if error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            print("PASS %s" % name)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
