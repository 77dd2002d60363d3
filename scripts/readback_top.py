#!/usr/bin/env python3
import argparse
import collections
import re
import sys

COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
            "set_multicycle_path", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
            "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate"}


def lef_ports(path, macro):
    with open(path) as text:
        source = text.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", source, flags=re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no macro {macro}")
    ports = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), flags=re.S | re.M):
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise ValueError(f"{path}: pin {name} is neither input nor output")
        ports[name] = direction.group(1).lower()
    return ports


def statements(path):
    with open(path) as text:
        source = text.read().replace("\\\n", " ")
    for line in source.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def references(path):
    arrival = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            clock, pin, early, late = line.split()
            arrival[clock] = (pin, (float(early) + float(late)) / 2)
    return arrival


def buses(names):
    grouped = collections.OrderedDict()
    for name in sorted(names, key=lambda name: re.sub(r"\d+", lambda number: number.group().zfill(4), name)):
        match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append(bit)
    return grouped


def write_netlist(path, top, macro, ports, clocks, copies):
    declarations = []
    header = []
    for copy in [None] + copies:
        for base, bits in buses(port for port in ports if (port in clocks) == (copy is None)).items():
            direction = ports[base if bits == [None] else f"{base}[{bits[0]}]"]
            name = base if copy is None else f"{copy}_{base}"
            width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
            header.append(name)
            declarations.append(f"  {direction} {width}{name};")
    lines = [f"module {top} ("] + [f"    {name}," for name in header[:-1]] + [f"    {header[-1]});"] + declarations
    for copy in copies:
        connections = [f"    .{base}({base if base in clocks else f'{copy}_{base}'})"
                       for base in buses(ports)]
        lines += ["", f"  {macro} u_{copy} ("] + [",\n".join(connections) + ");"]
    lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="pgen")
    parser.add_argument("--top", default="pgen_pair")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True, help="the block's written func constraints")
    parser.add_argument("--reference", help="the corner's reference arrivals, for the constraints")
    parser.add_argument("--copies", nargs="+", default=["rf0", "rf1"])
    parser.add_argument("--netlist-out")
    parser.add_argument("--top-sdc-out")
    parser.add_argument("--flat-sdc-out")
    args = parser.parse_args()
    if bool(args.reference) != bool(args.top_sdc_out and args.flat_sdc_out):
        parser.error("--reference goes with --top-sdc-out and --flat-sdc-out")

    try:
        ports = lef_ports(args.lef, args.macro)
        arrival = references(args.reference) if args.reference else {}
        lines = list(statements(args.sdc))
        clock_port = {}
        generated = set()
        for line in lines:
            if line.startswith("create_clock "):
                clock_port[re.search(r"-name (\S+)", line).group(1)] = re.search(r"\[get_ports \{([^}]+)\}\]$", line).group(1)
            elif line.startswith("create_generated_clock "):
                generated.add(re.search(r"-name (\S+)", line).group(1))
        clocks = set(clock_port.values())
        unknown = sorted(clocks - set(ports))
        if unknown:
            raise ValueError(f"clock ports {unknown} are not pins of {args.lef}")
        generated_word = re.compile(r"(?<![\w.])(" + "|".join(map(re.escape, sorted(generated))) + r")(?![\w\[])")

        flat = []
        top = []
        for line in lines if args.reference else []:
            command = line.split()[0]
            if command == "current_design":
                flat.append(line)
                continue
            if command not in COMMANDS:
                raise ValueError(f"{args.sdc}: unhandled command in {line[:80]!r}")
            named = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
            if command == "set_driving_cell" and set(named) <= clocks:
                continue
            flat.append(line)
            if "[get_lib_cells" in line:
                continue
            per_copy = (any(port not in clocks for port in named) or "[get_pins" in line
                        or (generated and generated_word.search(line)))
            for copy in (args.copies if per_copy else [None]):
                if copy is None:
                    top.append(line)
                    continue
                text = re.sub(r"\[get_ports \{([^}]+)\}\]",
                              lambda match: match.group() if match.group(1) in clocks else f"[get_ports {{{copy}_{match.group(1)}}}]",
                              line)
                if generated:
                    text = generated_word.sub(lambda match: f"{match.group(1)}_{copy}", text)
                reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
                if reference:
                    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", text).group(1)
                    if clock not in arrival:
                        raise ValueError(f"{args.reference} has no arrival of {clock}")
                    pin, mean = arrival[clock]
                    if pin != reference.group(1):
                        raise ValueError(f"{args.sdc} counts {clock} from {reference.group(1)}, {args.reference} from {pin}")
                    value = float(text.split()[1])
                    value += mean if command == "set_input_delay" else -mean
                    text = text.replace(reference.group(), f"-reference_pin [get_pins {{u_{copy}/{clock_port[clock]}}}]")
                    text = f"{command} {value:.6f} " + text.split(" ", 2)[2]
                elif "[get_pins" in text:
                    raise ValueError(f"{args.sdc}: a pin other than a reference pin in {line[:80]!r}")
                top.append(text)
    except (OSError, ValueError, KeyError, AttributeError) as problem:
        print(f"FAIL read-back top: {problem}")
        sys.exit(1)

    if args.netlist_out:
        write_netlist(args.netlist_out, args.top, args.macro, ports, clocks, args.copies)
        print(f"{args.netlist_out}: {args.top} with {len(args.copies)} copies of {args.macro}, {len(ports)} pins each")
    if not args.reference:
        return
    with open(args.top_sdc_out, "w") as out:
        out.write(f"# the block's written func constraints on each copy; a port budget counts from the copy's clock pin\n"
                  f"# plus the mean arrival of its reference register in {args.reference}\n")
        out.write("\n".join(top) + "\n")
    with open(args.flat_sdc_out, "w") as out:
        out.write("# the block's written func constraints with ideal clock edges, as the timing views were written\n")
        out.write("\n".join(flat) + "\n")
    print(f"{args.top_sdc_out}: {len(top)} constraints; {args.flat_sdc_out}: {len(flat)}")


if __name__ == "__main__":
    main()
