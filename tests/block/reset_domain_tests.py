#!/usr/bin/env python3
# Reset domains of the load-store unit on its synthesized netlist

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from block_common import Failure, check, run, say  # noqa: E402

SYNTH_TIMEOUT = 600
CHECK_TIMEOUT = 120


def synthesize(options, work):
    """The stock flow's synthesis of lsu, as flow/stock.sh runs it, into the test's own folder."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")
    with open(os.path.join(options.root, "flow", "lsu", "func.sdc")) as stream:
        match = re.search(r"^set core_period ([0-9.]+)", stream.read(), re.MULTILINE)
    if not match:
        raise Failure("flow/lsu/func.sdc sets no core_period")
    flow = os.path.join(work, "flow")
    command = ["make", "-f", os.path.join(flow_home, "Makefile"), "DESIGN_CONFIG=flow/lsu/config.mk",
               f"WORK_HOME={flow}", "FLOW_VARIANT=base", "NUM_CORES=1", f"ABC_CLOCK_PERIOD_IN_PS={match.group(1)}",
               "ASAP7_USE_VT=RVT", "do-yosys-canonicalize", "do-yosys"]
    start = time.time()
    code, _ = run(command, os.path.join(work, "synth.log"), SYNTH_TIMEOUT, options.root, quiet=True)
    check(code == 0, f"the stock flow synthesizes lsu ({time.time() - start:.0f} s)")
    netlist = os.path.join(flow, "results", "asap7", "lsu", "base", "1_2_yosys.v")
    if not os.path.isfile(netlist):
        raise Failure(f"synthesis left no {netlist}")
    return netlist


def instance_block(text, register):
    """Start and end of the instance whose name begins with the register's name."""
    match = re.search(r"\\" + re.escape(register) + r"\$\S*\s+\(.*?\);", text, re.DOTALL)
    if not match:
        raise Failure(f"the netlist has no flop named {register}")
    return match.start(), match.end()


def pin_net(text, register, pin):
    start, end = instance_block(text, register)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        raise Failure(f"{register} has no pin {pin}")
    return match.group(1)


def rewired(text, register, pin, net):
    start, end = instance_block(text, register)
    block = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def deleted(text, register):
    start, end = instance_block(text, register)
    return text[:text.rindex("\n", 0, start)] + text[end:]


def judge(options, work, name, netlist, code_wanted, names):
    script = os.path.join(options.root, "scripts", "reset_domains.py")
    code, lines = run([sys.executable, script, netlist], os.path.join(work, f"{name}.log"), CHECK_TIMEOUT,
                      options.root)
    verdict = {0: "PASS", 1: "FAIL", 2: "cannot run"}.get(code, f"exit {code}")
    check(code == code_wanted, f"{name}: the check exits {code_wanted} (it exited {code}, {verdict})")
    faults = [line for line in lines if line.startswith("reset_domains: FAIL ")
              and not line.startswith("reset_domains: FAIL (")]
    for item in names:
        check(any(item in line for line in faults), f"{name}: a fault line names {item}")
    if code_wanted == 0:
        check(any(line.startswith("reset_domains: PASS") for line in lines), f"{name}: the check prints PASS")
    if code_wanted == 2:
        check(any(line.startswith("reset_domains: ERROR") for line in lines), f"{name}: the check prints an error")


def reset_domains_lsu(options):
    work = os.path.join(options.work, "reset_domains_lsu")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    netlist = synthesize(options, work)
    with open(netlist) as stream:
        text = stream.read()

    judge(options, work, "synthesized", netlist, 0, [])

    say("iss_ready cleared by the net that clears mreq_valid")
    other = pin_net(text, "u_memory_side.mreq_valid", "RESETN")
    copy = os.path.join(work, "iss_ready_from_mem.v")
    with open(copy, "w") as stream:
        stream.write(rewired(text, "u_issue.iss_ready", "RESETN", other))
    judge(options, work, "iss_ready_from_mem", copy, 1, ["u_issue.iss_ready", "cleared from mem_rst_n"])

    say("owed[2] deleted")
    copy = os.path.join(work, "owed2_deleted.v")
    with open(copy, "w") as stream:
        stream.write(deleted(text, "u_memory_side.owed[2]"))
    judge(options, work, "owed2_deleted", copy, 1, ["u_memory_side.owed[2] is missing"])

    say("netlist cut in half")
    copy = os.path.join(work, "truncated.v")
    with open(copy, "w") as stream:
        stream.write(text[:len(text) // 2])
    judge(options, work, "truncated", copy, 2, [])


TESTS = {"reset_domains_lsu": reset_domains_lsu}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    options.root = os.path.abspath(options.root)
    options.work = os.path.abspath(options.work)
    os.makedirs(options.work, exist_ok=True)
    say(f"{options.test}: checkout {options.root}")
    start = time.time()
    try:
        TESTS[options.test](options)
    except Failure as failure:
        say(f"FAIL {options.test}: {failure}")
        return 1
    say(f"PASS {options.test} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
