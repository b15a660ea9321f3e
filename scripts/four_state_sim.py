#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state_sim.py    Four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")

# Fault for the --unreset run: the purge done valid loses its reset
UNRESET_FILE = "rkm_tag_unit.sv"
UNRESET_LINE = "      purge_done_valid    <= 1'b0;\n"


def fail(message):
    print(f"four_state_sim: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out, see {log_path}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of rkm_mover is unknown after reset")
    parser.add_argument("--work", default="build/scan/four_state")
    parser.add_argument("--unreset", action="store_true", help="remove one control register's reset in the copy")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))

    # Run-time copies of the RTL and the kit's macro models
    rtl = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "*.sv")))
    if not rtl:
        fail("no RTL under rtl/")
    copies = []
    for path in rtl:
        copy = os.path.join(work, "rtl", os.path.basename(path))
        shutil.copy(path, copy)
        copies.append(copy)
    if arguments.unreset:
        path = os.path.join(work, "rtl", UNRESET_FILE)
        text = open(path).read()
        if text.count(UNRESET_LINE) != 1:
            fail(f"the reset line to remove is not found once in {UNRESET_FILE}")
        open(path, "w").write(text.replace(UNRESET_LINE, ""))
        print(f"four_state_sim: purge_done_valid has no reset in this copy")

    models = []
    for name in ("fakeram_256x64.v", "fakeram7_256x32.v"):
        source = os.path.join(KIT_VERILOG, name)
        if not os.path.isfile(source):
            fail(f"missing {source}")
        # Icarus does not parse the edge-sensitive path delay in the
        # models' specify blocks, so the copies go without them.
        text = open(source).read()
        text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
        open(os.path.join(work, name), "w").write(text)
        models.append(os.path.join(work, name))
    models += [os.path.join(REPOSITORY, "tb/models/fakeram7_64x256.sv"),
               os.path.join(REPOSITORY, "tb/models/asap7_icg_cells.sv"),
               os.path.join(REPOSITORY, "scripts/four_state_sim.sv")]
    for path in models:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    image = os.path.join(work, "four_state_tb.vvp")
    # Concurrent assertions are skipped, because Icarus does not read them
    run(["iverilog", "-g2012", "-gsupported-assertions", "-s", "four_state_tb", "-o", image, *copies, *models],
        os.path.join(work, "compile.log"), timeout=600)
    log_path = os.path.join(work, "simulation.log")
    run(["vvp", "-n", image], log_path, timeout=1800)

    text = open(log_path).read()
    print("".join(line + "\n" for line in text.splitlines() if line.startswith("four_state_tb")), end="")
    if "ERROR" in text:
        fail(f"an assertion failed, see {log_path}")
    if "four_state_tb: PASS" not in text:
        fail(f"see {log_path}")
    print("four_state_sim: PASS")


if __name__ == "__main__":
    main()
