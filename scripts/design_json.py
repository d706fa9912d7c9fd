#!/usr/bin/env python3
"""Writes design.json and designs/rrt_slice.json and designs/rrt_nack.json.

The three files are generated from the RTL folders and the bench settings
below; run it after adding or removing an RTL file.
"""
import glob
import json
import sys

RUNS = [
    "+test=workload",
    "+test=latency,misses",
    "+test=reorder",
    "+test=timeout",
    "+test=acks",
    "+test=backpressure",
    "+test=registers",
    "+test=core_reset",
    "+test=fabric_reset",
    "+test=stress +seed=1",
    "+test=stress +seed=2",
    "+test=slot_starvation,paced_owed_ack,early_fill,ack_age,owed_ack_rate,stale_store_rate,two_slice_rate,hurry_behind_owed_ack",
]
BENCH_FILES = sorted(glob.glob("tb/rrt_tb*.sv"))
BENCH_DATA = ["tests/cases/merge_opens.hex", "tests/cases/merge_vectors.hex"]


def rtl(folder):
    return sorted(glob.glob(f"rtl/{folder}/*.v"))


def design(top, files, macros, bench, clocks, spec):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_core_n", "active": "low", "sync": top != "rrt_top"},
        "bench": bench,
        "spec": spec,
        "model": "model/rrt_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}_func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    core = {"port": "clk_core", "period_ns": 1.1111, "target_ns": 1.1111}
    fabric = {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}
    everything = rtl("common") + rtl("slice") + rtl("nack") + rtl("top")
    top_bench = {
        "top": "rrt_tb",
        "files": BENCH_FILES,
        "inc": [],
        "data": BENCH_DATA,
        "seconds": 40,
        "plusargs": RUNS,
    }
    top = design("rrt_top", everything,
                 ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64",
                  "rrt_slice", "rrt_nack"],
                 top_bench, [core, fabric], "doc/plan.rst")
    top["more_resets"] = [{"port": "rst_fabric_n", "active": "low", "sync": False}]
    top["bench"]["timescale"] = "1ns/1ps"
    outputs = {"design.json": top}

    # A partition's bench runs the whole top, so every memory is listed.
    memories = ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"]
    for name, macros in (("slice", memories), ("nack", memories)):
        own = rtl("common") + rtl(name)
        rest = [f for f in everything if f not in own]
        bench = {
            "top": "rrt_tb",
            "files": rest + BENCH_FILES,
            "inc": [],
            "data": BENCH_DATA,
            "seconds": 40,
            "instance": "dut.u_slice_0" if name == "slice" else "dut.u_nack",
            "plusargs": RUNS,
        }
        outputs[f"designs/rrt_{name}.json"] = design(f"rrt_{name}", own, macros, bench, [core],
                                                     "doc/plan.rst")

    for path, content in outputs.items():
        with open(path, "w") as handle:
            json.dump(content, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
