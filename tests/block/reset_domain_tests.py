#!/usr/bin/env python3
# Reset domains of the test blocks on their synthesized netlists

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


def synthesize(options, work, design):
    """The stock flow's synthesis of one block, as flow/stock.sh runs it, into the test's own folder."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set")
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")
    with open(os.path.join(options.root, "flow", design, "func.sdc")) as stream:
        match = re.search(r"^set core_period ([0-9.]+)", stream.read(), re.MULTILINE)
    if not match:
        raise Failure(f"flow/{design}/func.sdc sets no core_period")
    flow = os.path.join(work, "flow")
    command = ["make", "-f", os.path.join(flow_home, "Makefile"), f"DESIGN_CONFIG=flow/{design}/config.mk",
               f"WORK_HOME={flow}", "FLOW_VARIANT=base", "NUM_CORES=1", f"ABC_CLOCK_PERIOD_IN_PS={match.group(1)}",
               "ASAP7_USE_VT=RVT", "do-yosys-canonicalize", "do-yosys"]
    start = time.time()
    code, _ = run(command, os.path.join(work, "synth.log"), SYNTH_TIMEOUT, options.root, quiet=True)
    check(code == 0, f"the stock flow synthesizes {design} ({time.time() - start:.0f} s)")
    netlist = os.path.join(flow, "results", "asap7", design, "base", "1_2_yosys.v")
    if not os.path.isfile(netlist):
        raise Failure(f"synthesis left no {netlist}")
    return netlist


def instance_block(text, name):
    """Start and end of the instance named name, or of the flop whose name begins with a register's
    name."""
    match = re.search(r"\\" + re.escape(name) + r"(\$\S*)?\s+\(.*?\);", text, re.DOTALL)
    if not match:
        raise Failure(f"the netlist has no instance named {name}")
    return match.start(), match.end()


def pin_net(text, register, pin):
    start, end = instance_block(text, register)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        raise Failure(f"{register} has no pin {pin}")
    return match.group(1)


def rewired(text, register, pin, net):
    start, end = instance_block(text, register)
    block = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def rewired_bit(text, instance, pin, index, net):
    """A copy with one bit of a bus pin, listed most significant first, connected to net."""
    start, end = instance_block(text, instance)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(\{([^}]*)\}\)", block)
    if not match:
        raise Failure(f"{instance} has no concatenation on pin {pin}")
    bits = [bit.strip() for bit in match.group(1).split(",")]
    if index >= len(bits):
        raise Failure(f"{instance} pin {pin} has {len(bits)} bits, not {index + 1}")
    bits[len(bits) - 1 - index] = net.strip()
    block = block[:match.start()] + f".{pin}({{ {' , '.join(bits)} }})" + block[match.end():]
    return text[:start] + block + text[end:]


def deleted(text, register):
    start, end = instance_block(text, register)
    return text[:text.rindex("\n", 0, start)] + text[end:]


def judge(options, work, name, netlist, code_wanted, names, rules="all"):
    script = os.path.join(options.root, "scripts", "reset_domains.py")
    code, lines = run([sys.executable, script, netlist, "--rules", rules], os.path.join(work, f"{name}.log"),
                      CHECK_TIMEOUT, options.root)
    verdict = {0: "PASS", 1: "FAIL", 2: "cannot run"}.get(code, f"exit {code}")
    check(code == code_wanted, f"{name}: the check exits {code_wanted} (it exited {code}, {verdict})")
    faults = [line for line in lines if line.startswith("reset_domains: FAIL ")
              and not line.startswith("reset_domains: FAIL (")]
    for items in names:
        items = [items] if isinstance(items, str) else items
        check(any(all(item in line for item in items) for line in faults),
              f"{name}: a fault line names {' and '.join(items)}")
    if code_wanted == 0:
        check(any(line.startswith("reset_domains: PASS") for line in lines), f"{name}: the check prints PASS")
    if code_wanted == 2:
        check(any(line.startswith("reset_domains: ERROR") for line in lines), f"{name}: the check prints an error")


def reset_domains_lsu(options):
    work = os.path.join(options.work, "reset_domains_lsu")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    netlist = synthesize(options, work, "lsu")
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


# Core-domain flop with an asynchronous clear: the command FIFO's Gray read pointer, which crosses
CORE_FLOP = "u_vecunit.u_cmd_fifo.read_gray[0]"


def vecunit_netlist(options, name):
    work = os.path.join(options.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    netlist = synthesize(options, work, "vecunit_reduced")
    with open(netlist) as stream:
        return work, netlist, stream.read()


def write_copy(work, name, text):
    copy = os.path.join(work, f"{name}.v")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def reset_domains_vecunit_ports(options):
    work, netlist, text = vecunit_netlist(options, "reset_domains_vecunit_ports")

    judge(options, work, "synthesized", netlist, 0, [], "ports")

    say("rsp_valid cleared by the net that clears the command FIFO's read pointer")
    other = pin_net(text, CORE_FLOP, "RESETN")
    copy = write_copy(work, "rsp_valid_from_core", rewired(text, "u_vecunit.u_port.rsp_valid", "RESETN", other))
    judge(options, work, "rsp_valid_from_core", copy, 1, [("u_port.rsp_valid", "core_rst_n")], "ports")

    say("rsp_data[5] loaded from the command FIFO's read pointer")
    output = pin_net(text, CORE_FLOP, "QN")
    copy = write_copy(work, "rsp_data_from_core", rewired(text, "u_vecunit.u_port.rsp_data[5]", "D", output))
    judge(options, work, "rsp_data_from_core", copy, 1, [("rsp_data[5]", CORE_FLOP, "core_rst_n")], "ports")

    say("cmd_ready loaded from the command FIFO's read pointer")
    copy = write_copy(work, "cmd_ready_from_core", rewired(text, "u_vecunit.u_port.cmd_ready", "D", output))
    judge(options, work, "cmd_ready_from_core", copy, 1, [("u_port.cmd_ready", CORE_FLOP, "core_rst_n")], "ports")

    say("netlist cut in half")
    copy = write_copy(work, "truncated", text[:len(text) // 2])
    judge(options, work, "truncated", copy, 2, [], "ports")


def reset_domains_vecunit_sram(options):
    work, netlist, text = vecunit_netlist(options, "reset_domains_vecunit_sram")

    judge(options, work, "synthesized", netlist, 0, [], "srams")

    say("register-file enable gate with its reset input tied high")
    copy = write_copy(work, "enable_tied", rewired(text, "u_vecunit.g_lane[0].u_rf_enable_gate", "B", "1'b1"))
    judge(options, work, "enable_tied", copy, 1, [("u_vecunit.g_lane[0].u_rf", "no reset forces ce_in low")],
          "srams")

    say("operand-buffer addr_in[0] driven from the command FIFO's read pointer")
    output = pin_net(text, CORE_FLOP, "QN")
    copy = write_copy(work, "address_from_core", rewired_bit(text, "u_vecunit.g_pair[0].u_ob", "addr_in", 0, output))
    judge(options, work, "address_from_core", copy, 1, [("u_vecunit.g_pair[0].u_ob addr_in[0]", CORE_FLOP)],
          "srams")


TESTS = {
    "reset_domains_lsu": reset_domains_lsu,
    "reset_domains_vecunit_ports": reset_domains_vecunit_ports,
    "reset_domains_vecunit_sram": reset_domains_vecunit_sram,
}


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
