#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

NAME = "sram_wrapper"
ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "rtl/gemm_sram.sv"
REFERENCE = ROOT / "tests/reference/gemm_sram_reference.sv"
WIDTHS = (128, 32)
SELECT = "m2_select_q.q"
MACRO_PINS = ("ce_in", "we_in", "addr_in", "wd_in")
COMPARE = ("mismatch", "m4_fail_q.d")
# The fail register's next state under the name of the output port that it drives, where
# Yosys keeps that name too.
COMPARE_ALIASES = ("bist_fail.d",)
TIMEOUT = 300

STUBS = """\
module fakeram_256x128 (input logic clk, input logic ce_in, input logic we_in,
  input logic [7:0] addr_in, input logic [127:0] wd_in, output logic [127:0] rd_out);
endmodule
module fakeram7_256x32 (input logic clk, input logic ce_in, input logic we_in,
  input logic [7:0] addr_in, input logic [31:0] wd_in, output logic [31:0] rd_out);
endmodule
"""

# Case name: (line of rtl/gemm_sram.sv, its replacement) pairs, each line found once.
MUTANTS = {
    "high_class": [
        ("expect_high_one[h] = high_run && (|(high_select & HIGH_BITS'(h)) ^ m3_expect_q);",
         "expect_high_one[h] = high_run && (|(high_select & HIGH_BITS'(h)) ^ m3_expect_q ^ (h == 1));"),
        ("expect_high_zero[h] = high_run && !(|(high_select & HIGH_BITS'(h)) ^ m3_expect_q);",
         "expect_high_zero[h] = high_run && !(|(high_select & HIGH_BITS'(h)) ^ m3_expect_q ^ (h == 1));"),
    ],
    "write_class": [
        ("write_low[j] = m2_on_q && !high_run && (|(low_select & LOW_BITS'(j)) ^ m2_wdata_q);",
         "write_low[j] = m2_on_q && !high_run && (|(low_select & LOW_BITS'(j)) ^ m2_wdata_q ^ (j == 5));"),
    ],
}
CASES = sorted(MUTANTS) + ["no_onehot"]

# Proof name: (output that must be 1, harness outputs held at 1 as assumptions).
PROOFS = {
    "write": ("write_equal", ["select_onehot0"]),
    "compare": ("compare_equal", ["select_onehot0"]),
    "other": ("other_equal", ["select_onehot0"]),
    "functional": ("functional_equal", ["functional_mode"]),
}

SUCCESS = "SAT proof finished - no model found: SUCCESS!"
COUNTEREXAMPLE = "SAT proof finished - model found: FAIL!"


class Failure(Exception):
    pass


def run_yosys(script, log, folder):
    try:
        result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired as error:
        raise Failure(f"Yosys did not finish in {TIMEOUT} s ({log})") from error
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def design_text(case):
    if not DESIGN.exists():
        raise Failure(f"no wrapper {DESIGN}")
    text = DESIGN.read_text()
    for line, replacement in MUTANTS.get(case, []):
        if text.count(line) != 1:
            raise Failure(f"case {case}: the line to mutate is not once in {DESIGN.name}: {line}")
        text = text.replace(line, replacement)
    return text


def read_ports(path):
    """Module name to a list of (direction, width, port) from Yosys' portlist."""
    modules = {}
    module = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module" and len(words) == 2:
            module = modules.setdefault(words[1], [])
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):0\] (\S+)", line.strip())
        if module is None or not match:
            raise Failure(f"unparsed port list line in {path}: {line!r}")
        module.append((match.group(1), int(match.group(2)) + 1, match.group(3)))
    return modules


def identifier(port):
    return re.sub(r"[^A-Za-z0-9_]", "_", port)


def harness(gold, gate, select_bits):
    """Miter of the reference (gold) and the wrapper of rtl/ (gate), in Verilog."""
    gold_ports = {port: (direction, width) for direction, width, port in gold}
    gate_ports = {port: (direction, width) for direction, width, port in gate}
    for port in set(gold_ports) & set(gate_ports):
        if gold_ports[port] != gate_ports[port]:
            raise Failure(f"port {port} differs: {gold_ports[port]} in the reference, {gate_ports[port]} in rtl/")
    names = {}
    for port in set(gold_ports) | set(gate_ports):
        name = identifier(port)
        if name in names.values():
            raise Failure(f"two ports give the harness name {name}")
        names[port] = name

    def find(direction, suffix):
        found = [port for port, (way, _) in gold_ports.items() if way == direction and port.endswith(suffix)]
        if len(found) != 1 or found[0] not in gate_ports:
            raise Failure(f"no single {direction} {suffix} in both wrappers: {found}")
        return found[0]

    select = find("input", SELECT)
    if gold_ports[select][1] != select_bits:
        raise Failure(f"{select} has {gold_ports[select][1]} bits, not {select_bits}")
    on = find("input", "m2_on_q.q")
    check = find("input", "m3_check_q.q")
    write = [find("output", f"u_macro.{pin}") for pin in MACRO_PINS]
    find("input", "u_macro.rd_out")
    compare = [find("output", port) for port in COMPARE]
    compare += [port for port in COMPARE_ALIASES if gold_ports.get(port, ("",))[0] == "output" and port in gate_ports]
    common = sorted(port for port in gold_ports if port in gate_ports and gold_ports[port][0] == "output")
    other = [port for port in common if port not in write and port not in compare]
    inputs = sorted(port for port in set(gold_ports) | set(gate_ports)
                    if (gold_ports.get(port) or gate_ports.get(port))[0] == "input")
    if any((gold_ports.get(port) or gate_ports.get(port))[0] == "inout" for port in names):
        raise Failure("a wrapper has an inout port")

    lines = ["module sram_wrapper_miter ("]
    declarations = [f"  input [{(gold_ports.get(port) or gate_ports.get(port))[1] - 1}:0] in_{names[port]}"
                    for port in inputs]
    declarations += [f"  output {name}" for name in
                     ("write_equal", "compare_equal", "other_equal", "functional_equal",
                      "select_onehot0", "functional_mode")]
    lines.append(",\n".join(declarations))
    lines.append(");")
    for side, ports in (("gold", gold_ports), ("gate", gate_ports)):
        for port, (direction, width) in sorted(ports.items()):
            if direction == "output":
                lines.append(f"  wire [{width - 1}:0] {side}_{names[port]};")
    for side, module, ports in (("gold", "gemm_sram_reference", gold_ports), ("gate", "gemm_sram", gate_ports)):
        connections = []
        for port, (direction, _) in sorted(ports.items()):
            signal = f"in_{names[port]}" if direction == "input" else f"{side}_{names[port]}"
            connections.append(f"    .\\{port} ({signal})")
        lines.append(f"  {module} {side} (\n" + ",\n".join(connections) + "\n  );")

    def equal(ports):
        return " && ".join(f"(gold_{names[port]} == gate_{names[port]})" for port in ports) or "1'b1"

    lines.append(f"  assign write_equal = {equal(write)};")
    lines.append(f"  assign compare_equal = {equal(compare)};")
    lines.append(f"  assign other_equal = {equal(other)};")
    functional = [port for port in common if port != "mismatch"]
    lines.append(f"  assign functional_equal = {equal(functional)};")
    selected = f"in_{names[select]}"
    lines.append(f"  assign select_onehot0 = ({selected} & ({selected} - {select_bits}'d1)) == {select_bits}'d0;")
    lines.append(f"  assign functional_mode = !in_{names[on]} && !in_{names[check]};")
    lines.append("endmodule")
    unmatched = sorted(set(gold_ports) ^ set(gate_ports))
    return "\n".join(lines) + "\n", unmatched, {"select": selected, "on": f"in_{names[on]}"}


def model_value(log, signal):
    # Columns of a model: signal, decimal, hexadecimal, binary.
    match = re.search(rf"^\s*\\{re.escape(signal)}\s+(\S+)\s+(\S+)\s+([01xz]+)\s*$", log, re.MULTILINE)
    return f"{match.group(3)}b" if match else "not shown"


def prove_width(width, case, folder, label):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stubs.sv").write_text(STUBS)
    (folder / "gemm_sram.sv").write_text(design_text(case))
    if not REFERENCE.exists():
        raise Failure(f"no reference {REFERENCE}")
    shutil.copy(REFERENCE, folder / "gemm_sram_reference.sv")
    select_bits = (width - 1).bit_length()

    # Both wrappers, each register cut into state and next state, the macro into pins.
    prepare = (f"read_slang --ignore-assertions --empty-blackboxes -G WIDTH={width} "
               "--top gemm_sram_reference --top gemm_sram gemm_sram_reference.sv gemm_sram.sv stubs.sv; "
               "proc; opt_clean; expose w:mismatch; expose -evert-dff t:$*dff*; expose -evert t:fakeram*; "
               "opt_clean; select -assert-none gemm_sram_reference/t:$*dff* gemm_sram/t:$*dff* "
               "gemm_sram_reference/t:$*latch* gemm_sram/t:$*latch* gemm_sram_reference/t:fakeram* gemm_sram/t:fakeram*; "
               "tee -q -o ports.txt portlist gemm_sram_reference gemm_sram; write_rtlil prepared.il")
    status, text = run_yosys(prepare, folder / "prepare.log", folder)
    if status != 0 or not (folder / "prepared.il").exists():
        tail = " | ".join(text.strip().splitlines()[-4:])
        raise Failure(f"Yosys could not prepare WIDTH {width} ({folder / 'prepare.log'}): {tail}")
    ports = read_ports(folder / "ports.txt")
    if set(ports) != {"gemm_sram_reference", "gemm_sram"}:
        raise Failure(f"port list of WIDTH {width} has modules {sorted(ports)}")
    text, unmatched, signals = harness(ports["gemm_sram_reference"], ports["gemm_sram"], select_bits)
    (folder / "miter.v").write_text(text)
    # Names of one wrapper alone are further names of a register, of which only one carries
    # the logic; as free inputs they could only make a proof fail.
    print(f"WIDTH {width}: {select_bits} select bits; register names of one wrapper alone, free: "
          f"{', '.join(unmatched) or 'none'}")

    failures = []
    for proof, (goal, assumptions) in PROOFS.items():
        if case == "no_onehot":
            assumptions = [name for name in assumptions if name != "select_onehot0"]
        sets = " ".join(f"-set {name} 1" for name in assumptions)
        script = ("read_rtlil prepared.il; read_verilog -sv miter.v; hierarchy -top sram_wrapper_miter; "
                  f"flatten; opt_clean; sat -timeout {TIMEOUT} -show-inputs -show-outputs {sets} -prove {goal} 1")
        log_path = folder / f"{proof}.log"
        status, text = run_yosys(script, log_path, folder)
        held = ", ".join(assumptions) or "no assumption"
        if status == 0 and SUCCESS in text and COUNTEREXAMPLE not in text:
            print(f"proof {width} {proof}: proven ({goal} under {held})")
        elif status == 0 and COUNTEREXAMPLE in text:
            detail = f"m2_select_q {model_value(text, signals['select'])}, m2_on_q {model_value(text, signals['on'])}"
            failures.append(f"{width} {proof}: counterexample ({goal} is 0 under {held}; {detail}; {log_path})")
        elif "TIMEOUT" in text:
            failures.append(f"{width} {proof}: undecided, SAT timed out ({log_path})")
        else:
            failures.append(f"{width} {proof}: unparsed result, exit {status} ({log_path})")
        if failures and failures[-1].startswith(f"{width} {proof}:"):
            print(f"FAIL {label} {failures[-1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Proves the SRAM wrapper of rtl/ equal to its reference of 7a4173e.")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/sram_wrapper")
    parser.add_argument("--case", choices=CASES, help="prove a planted fault, which must fail")
    arguments = parser.parse_args()
    label = f"{NAME} {arguments.case}" if arguments.case else NAME

    try:
        if shutil.which("yosys") is None:
            raise Failure("yosys is not on PATH")
        folder = arguments.build / (arguments.case or "rtl")
        failures = []
        for width in WIDTHS:
            failures += prove_width(width, arguments.case, folder / f"w{width}", label)
    except Failure as error:
        print(f"FAIL {label}: {error}")
        return 1
    if failures:
        print(f"FAIL {label}: {len(failures)} of {len(PROOFS) * len(WIDTHS)} proofs failed")
        return 1
    print(f"PASS {label}: the wrapper of rtl/ equals its reference of 7a4173e at WIDTH "
          f"{' and '.join(map(str, WIDTHS))}, {len(PROOFS) * len(WIDTHS)} proofs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
