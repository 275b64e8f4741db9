#!/usr/bin/env python3
# ===========================================================================
# activity_map.py  RTL switching activity onto the gate netlists
# ===========================================================================
"""RTL switching activity as SAIF in the names of the netlists."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
CLOCK_PORTS = {"clk", "ring_clk", "tck"}


# ---------------------------------------------------------------------------
# RTL activity
# ---------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_rtl_saif(path, root):
    """Returns the duration in ps and {dotted path below root: [T0, T1, TC]}."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())

    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    timescale = 1.0
    duration = None
    nets = {}
    scope = []
    depth_of_scope = []
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
            keyword = tokens[index + 1]
            if keyword == "TIMESCALE":
                text = tokens[index + 2]
                if tokens[index + 3] != ")":
                    text += tokens[index + 3]
                match = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", text)
                timescale = int(match.group(1)) * scale[match.group(2)]
            elif keyword == "DURATION":
                duration = int(tokens[index + 2]) * timescale
            elif keyword == "INSTANCE":
                scope.append(unescape(tokens[index + 2]))
                depth_of_scope.append(depth)
                index += 2
                continue
            elif keyword not in ("NET", "PORT") and tokens[index + 2] == "(" and tokens[index + 3] == "T0":
                # (name (T0 a) (T1 b) ... (TC c))
                states = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    states[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                full = scope + [unescape(keyword)]
                if len(full) > len(root) and full[:len(root)] == root:
                    nets[".".join(full[len(root):])] = [
                        states.get("T0", 0) * timescale,
                        states.get("T1", 0) * timescale,
                        states.get("TC", 0),
                    ]
                depth -= 1
                index = cursor + 1
                continue
            index += 1
            continue
        if token == ")":
            if depth_of_scope and depth_of_scope[-1] == depth:
                scope.pop()
                depth_of_scope.pop()
            depth -= 1
        index += 1
    if duration is None:
        sys.exit(f"Error: {path} gives no DURATION")
    return duration, nets


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def read_netlist(path, module):
    """Instances {name: master} and input port bits of one module."""
    instances = {}
    inputs = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            if line.startswith("endmodule"):
                break
            port = PORT_LINE.match(line)
            if port:
                if port.group(1) == "input":
                    if port.group(2) is None:
                        inputs.append(port.group(4))
                    else:
                        high, low = int(port.group(2)), int(port.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.append(f"{port.group(4)}[{bit}]")
                continue
            instance = INSTANCE_LINE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[instance.group(2).lstrip("\\")] = instance.group(1)
    if not inside:
        sys.exit(f"Error: module {module} is not in {path}")
    return instances, inputs


def read_register_map(path):
    """(source, instance, pin, inverted) of every register that synthesis kept."""
    registers = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            registers.append((fields[0], fields[2], fields[3], fields[4] == "inverted"))
    return registers


# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
class Window:
    def __init__(self, duration, start):
        self.start = start
        self.length = duration - start
        if self.length <= 0:
            sys.exit(f"Error: the window starts at {start} ps, after the trace ends at {duration} ps")

    def states(self, record, invert=False):
        """T0, T1 and TC inside the window. The tracer counts one toggle at
        its first dump for every bit that is 1 then, which is removed where
        the bit stays 1 for the whole window."""
        high = min(record[1], self.length)
        toggles = record[2]
        if toggles == 1 and high >= self.length:
            toggles = 0
        low = self.length - high
        if invert:
            low, high = high, low
        return low, high, toggles


def map_level(level_registers, level_instances, rtl, prefix, window, found):
    """Register outputs and RTL-instantiated cells of one level."""
    entries = {}
    missing = []
    for source, instance, pin, inverted in level_registers:
        record = rtl.get(prefix + source)
        if record is None or instance not in level_instances:
            missing.append(source)
            continue
        entries.setdefault(instance, {})[pin] = window.states(record, inverted)

    # Cells and banks that the RTL names itself keep their pins' names
    for instance in level_instances:
        if instance in entries:
            continue
        pins = found.get(prefix + instance)
        if pins:
            entries[instance] = {pin: window.states(rtl[prefix + instance + "." + pin]) for pin in pins}
    return entries, missing


def pins_by_instance(rtl):
    """{dotted instance path: [pin names]} over the RTL trace."""
    result = {}
    for name in rtl:
        head, _, pin = name.rpartition(".")
        result.setdefault(head, []).append(pin)
    return result


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, design, window, top_ports, top_entries, slices):
    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{design}")',
        "(DIVIDER / )",
        "(TIMESCALE 1 ps)",
        f"(DURATION {int(round(window.length))})",
        f"(INSTANCE {design}",
    ]

    def net(name, states):
        low, high, toggles = states
        return f"({saif_name(name)} (T0 {int(round(low))}) (T1 {int(round(high))}) (TC {toggles}))"

    def instances(entries, indent):
        for instance in sorted(entries):
            lines.append(f"{indent}(INSTANCE {instance}")
            lines.append(f"{indent}  (NET")
            for pin, states in sorted(entries[instance].items()):
                lines.append(f"{indent}    {net(pin, states)}")
            lines.append(f"{indent}  )")
            lines.append(f"{indent})")

    lines.append("  (NET")
    for port, states in sorted(top_ports.items()):
        lines.append(f"    {net(port, states)}")
    lines.append("  )")
    instances(top_entries, "  ")
    for slice_instance, entries in slices:
        lines.append(f"  (INSTANCE {slice_instance}")
        instances(entries, "    ")
        lines.append("  )")
    lines.append(")")
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Bank enable duty
# ---------------------------------------------------------------------------
def bank_duty(path, slices, slice_instances, rtl, window, full_duty_mw):
    """Each bank's share of cycles with ce_in high, and the power that the
    IR analysis takes for it."""
    rows = []
    for slice_instance in slice_instances:
        for instance, master in sorted(slices.items()):
            if master not in full_duty_mw:
                continue
            bank = f"{slice_instance}.{instance}" if slice_instance else instance
            record = rtl.get(f"{bank}.ce_in")
            if record is None:
                sys.exit(f"Error: no ce_in trace for {bank}")
            _, high, _ = window.states(record)
            duty = high / window.length
            rows.append((slice_instance, instance, master, duty, duty * full_duty_mw[master]))
    if not rows:
        sys.exit("Error: no bank found in the slice netlist")

    summary = []
    for master in sorted(full_duty_mw):
        duties = [row[3] for row in rows if row[2] == master]
        if duties:
            mean = sum(duties) / len(duties)
            summary.append((master, len(duties), mean, mean * full_duty_mw[master]))
    mean = sum(row[3] for row in rows) / len(rows)
    total_mw = sum(row[4] for row in rows)

    with open(path, "w") as handle:
        handle.write("slice\tbank\tmacro\tce_duty\tir_mw\n")
        for row in rows:
            handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]:.4f}\n")
        for master, count, master_mean, master_mw in summary:
            handle.write(f"mean\t{count} banks\t{master}\t{master_mean:.4f}\t{master_mw:.4f}\n")
        handle.write(f"mean\t{len(rows)} banks\tall\t{mean:.4f}\t{total_mw / len(rows):.4f}\n")

    print(f"bank enable duty over {window.length / 1000:.1f} ns:")
    print(f"  {'macro':<18} {'banks':>5} {'mean duty':>10} {'IR mW each':>11}")
    for master, count, master_mean, master_mw in summary:
        print(f"  {master:<18} {count:>5} {master_mean:>10.4f} {master_mw:>11.4f}")
    print(f"  {'all':<18} {len(rows):>5} {mean:>10.4f}   total {total_mw:.2f} mW")
    low = min(rows, key=lambda row: row[3])
    high = max(rows, key=lambda row: row[3])
    def where(row):
        return f"{row[0]}/{row[1]}" if row[0] else row[1]
    print(f"  lowest {low[3]:.4f} ({where(low)}), highest {high[3]:.4f} ({where(high)})")
    return rows


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-saif", required=True)
    parser.add_argument("--from-ns", type=float, required=True, help="start of the traced window")
    parser.add_argument("--scope", default="smp_top_tb.dut", help="design under test in the RTL trace")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-registers", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-registers", required=True)
    parser.add_argument("--top", default="smp_top")
    parser.add_argument("--slice", default="smp_slice")
    parser.add_argument("--min-coverage", type=float, default=0.95,
                        help="least share of kept registers that must be annotated")
    parser.add_argument("--output", required=True)
    parser.add_argument("--bank-duty", help="write each bank's enable duty here")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MACRO=MW, a bank's power when enabled every cycle")
    arguments = parser.parse_args()

    duration, rtl = read_rtl_saif(arguments.rtl_saif, arguments.scope.split("."))
    window = Window(duration, arguments.from_ns * 1000.0)
    found = pins_by_instance(rtl)

    top_instances, top_inputs = read_netlist(arguments.top_netlist, arguments.top)
    slice_instances_map, _ = read_netlist(arguments.slice_netlist, arguments.slice)
    slice_instances = sorted(name for name, master in top_instances.items() if master == arguments.slice)
    if not slice_instances:
        sys.exit(f"Error: {arguments.top_netlist} instantiates no {arguments.slice}")

    top_ports = {}
    for port in top_inputs:
        if port.split("[")[0] in CLOCK_PORTS:
            continue
        record = rtl.get(port)
        if record is not None:
            top_ports[port] = window.states(record)

    top_registers = read_register_map(arguments.top_registers)
    slice_registers = read_register_map(arguments.slice_registers)
    top_entries, top_missing = map_level(top_registers, top_instances, rtl, "", window, found)

    slices = []
    slice_missing = []
    for slice_instance in slice_instances:
        entries, missing = map_level(slice_registers, slice_instances_map, rtl, slice_instance + ".", window, found)
        slices.append((slice_instance, entries))
        slice_missing.extend(missing)

    write_saif(arguments.output, arguments.top, window, top_ports, top_entries, slices)

    total = len(top_registers) + len(slice_registers) * len(slice_instances)
    annotated = total - len(top_missing) - len(slice_missing)
    cells = sum(1 for entries in [top_entries] + [entries for _, entries in slices] for instance in entries) - annotated
    print(f"window: {window.start / 1000:.1f} ns for {window.length / 1000:.1f} ns")
    print(f"registers: {annotated} of {total} annotated ({100.0 * annotated / total:.2f}%)")
    print(f"cells and banks named in the RTL: {cells}")
    print(f"top input ports: {len(top_ports)} of {len(top_inputs)}")
    for source in sorted(set(top_missing))[:10]:
        print(f"  no trace for top register {source}")
    for source in sorted(set(slice_missing))[:10]:
        print(f"  no trace for slice register {source}")

    if arguments.bank_duty:
        full_duty_mw = {}
        for item in arguments.macro_mw:
            master, _, value = item.partition("=")
            full_duty_mw[master] = float(value)
        bank_duty(arguments.bank_duty, slice_instances_map, slice_instances, rtl, window, full_duty_mw)

    if annotated < arguments.min_coverage * total:
        print(f"Error: only {annotated} of {total} registers could be annotated")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
