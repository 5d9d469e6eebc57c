#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "edge" / "xprop"

KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["fakeregfile_64x64.v", "fakeram7_64x256.v", "fakeram_256x64.v"]


def kit_models(flow_home):
    """The kit has behavioural models for the regular cells only, so the SLVT
    names used in the RTL are made by renaming them in the build folder."""
    folder = BUILD / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in KIT_MODELS:
        text = (flow_home / "platforms/asap7/verilog/stdcell" / name).read_text()
        path = folder / name.replace("RVT", "SLVT")
        path.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))
        paths.append(path)
    return paths


def rtl_folder(patch):
    if patch is None:
        return ROOT / "rtl"
    copy = BUILD / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    subprocess.run(["patch", "-s", "-p1", "-d", str(BUILD), "-i", str(patch.resolve())], check=True)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, help="apply this patch to a copy of rtl/ first")
    args = parser.parse_args()

    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    BUILD.mkdir(parents=True, exist_ok=True)
    rtl = rtl_folder(args.patch)
    package = rtl / "hse_pkg.sv"
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    models = [ROOT / "models" / name for name in MACRO_MODELS] + kit_models(flow_home)

    binary = BUILD / "xprop_tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", str(binary),
                            str(ROOT / "checks/xprop/xprop_tb.sv"), *map(str, sources + models)],
                           capture_output=True, text=True)
    (BUILD / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout + build.stderr)
        print("XPROP FAIL the design does not build in Icarus")
        return 1

    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (BUILD / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(("UNKNOWN", "XPROP"))]
    print("\n".join(lines))
    return 0 if lines and lines[-1] == "XPROP PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
