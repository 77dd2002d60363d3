#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

THRESHOLD = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MASTER = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MEASURE = re.compile(r"^MEASURE (\w+) (\S+)$", re.MULTILINE)
BIAS = re.compile(r"^BIAS (\w+) (\w+) (\S+)$", re.MULTILINE)


def fail(message):
    print(f"FAIL decap cells: {message}")
    sys.exit(1)


def read_subcircuits(path):
    with open(path) as text:
        lines = text.read().splitlines()

    # join continuations and drop the extractor's $ annotations
    statements = []
    for line in lines:
        line = line.split("$", 1)[0].rstrip()
        if not line.strip() or line.startswith("*"):
            continue
        if line.startswith("+") and statements:
            statements[-1] += " " + line[1:].strip()
        else:
            statements.append(line.strip())

    subcircuits = {}
    name = None
    for statement in statements:
        words = statement.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subcircuits[name] = [statement]
        elif keyword == ".ends":
            if name is None:
                fail(f"{path}: .ends without .subckt")
            subcircuits[name].append(".ends")
            name = None
        elif name is not None:
            subcircuits[name].append(statement)
    return subcircuits


def osdi_device(statement):
    # ngspice calls OSDI devices by an N prefix, and BSIM-CMG sizes by fins, so W= is dropped
    words = statement.split()
    words[0] = "N" + words[0]
    return " ".join(word for word in words if not word.lower().startswith("w="))


def cell_deck_text(subcircuits, master):
    if master not in subcircuits:
        return None
    needed = [master]
    for statement in subcircuits[master][1:-1]:
        words = statement.split()
        if words[0][0] in "xX" and words[-1] not in needed:
            if words[-1] not in subcircuits:
                fail(f"{master} calls {words[-1]}, which the kit's netlist does not hold")
            needed.insert(0, words[-1])

    text = []
    for name in needed:
        for statement in subcircuits[name]:
            if statement[0] in "mM":
                statement = osdi_device(statement)
            text.append(statement)
        text.append("")
    return "\n".join(text)


def corner_conditions(corner, flavour):
    pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_INVBUF_{THRESHOLD[flavour]}_{corner}_nldm_*.lib.gz")
    found = sorted(glob.glob(pattern))
    if not found:
        fail(f"no Liberty file matches {pattern}")

    header = {}
    with gzip.open(found[-1], "rt") as text:
        for _, line in zip(range(200), text):
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)\s*;", line)
            if match:
                header[match.group(1)] = float(match.group(2))
    if len(header) != 2:
        fail(f"{found[-1]} states no nom_voltage and nom_temperature in its header")
    return header["nom_voltage"], header["nom_temperature"]


def cell_widths(flavour):
    pattern = os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_*.lef")
    found = sorted(glob.glob(pattern))
    if not found:
        fail(f"no LEF matches {pattern}")

    sizes = {}
    macro = None
    with open(found[-1]) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def measure(master, subcircuit_text, ports, gates, ties, corner, voltage, temperature, frequency, work):
    # read the current where its rail is the ground node, at VSS of one copy and at VDD of a second
    # copy shifted down by the supply. every transistor has 1 mOhm source and drain resistors, which
    # resolve a current at a node near 0.7 V only to about 0.1 pA, the size of the leakage itself
    rails = {"low": ("low_vss", "0", "low_vdd", f"{voltage:g}"), "high": ("high_vss", f"{-voltage:g}", "high_vdd", "0")}
    instances = []
    for copy, (vss, _, vdd, _) in rails.items():
        nodes = []
        for port in ports:
            if port.upper() == "VSS":
                nodes.append(vss)
            elif port.upper() == "VDD":
                nodes.append(vdd)
            elif ties.get(port) == "open":
                nodes.append(f"{copy}_{port}")
            elif port in ties:
                nodes.append(vdd if ties[port] == "1" else vss)
            else:
                fail(f"{master} has pin {port}, which --tie does not set")
        instances.append(f"x{copy} {' '.join(nodes)} {master}")

    folder = os.path.join(work, f"{master}_{corner}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as init:
        init.write(f"osdi {os.path.join(KIT, 'models', 'osdi', 'bsimcmg.osdi')}\n")

    deck = os.path.join(folder, "cell.sp")
    with open(deck, "w") as text:
        text.write(f"{master} at {corner}, {voltage:g} V, {temperature:g} C\n")
        text.write(f".include {os.path.join(KIT, 'models', 'ngspice', f'7nm_{corner}.pm')}\n")
        text.write(f".temp {temperature:g}\n")
        # the same rounding keeps the operating point from meeting the default 1 pA abstol
        text.write(".option abstol=1e-10 vntol=1e-9\n\n")
        text.write(subcircuit_text)
        text.write("\n")
        for copy, (vss, vss_level, vdd, vdd_level) in rails.items():
            text.write(f"v{vss} {vss} 0 dc {vss_level}\n")
            text.write(f"v{vdd} {vdd} 0 dc {vdd_level}{' ac 1' if copy == 'low' else ''}\n")
        text.write("\n".join(instances) + "\n\n")

        text.write(".control\n")
        text.write("op\n")
        text.write("let current_low = i(vlow_vss)\n")
        text.write("echo \"MEASURE current_low $&current_low\"\n")
        text.write("let current_high = -i(vhigh_vdd)\n")
        text.write("echo \"MEASURE current_high $&current_high\"\n")
        for device, gate, model in gates:
            for copy in rails:
                text.write(f"let gate_{copy}_{device} = v(x{copy}.{gate}) - v({copy}_vss)\n")
                text.write(f"echo \"BIAS {copy}_{device} {model} $&gate_{copy}_{device}\"\n")
        text.write(f"ac lin 1 {frequency:g} {frequency:g}\n")
        text.write(f"let capacitance = -imag(i(vlow_vdd)) / (2 * pi * {frequency:g})\n")
        text.write("echo \"MEASURE capacitance $&capacitance\"\n")
        text.write(".endc\n.end\n")

    try:
        run = subprocess.run(["ngspice", "-b", "cell.sp"], cwd=folder, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail(f"ngspice on {master} ran past 120 s")
    with open(os.path.join(folder, "ngspice.log"), "w") as log:
        log.write(run.stdout)
        log.write(run.stderr)

    values = {}
    for name, value in MEASURE.findall(run.stdout):
        try:
            values[name] = float(value)
        except ValueError:
            fail(f"{master}: measure {name} reads '{value}' (see {folder}/ngspice.log)")
    if run.returncode != 0 or set(values) != {"current_low", "current_high", "capacitance"}:
        fail(f"{master}: ngspice exit {run.returncode}, measures {sorted(values)} (see {folder}/ngspice.log)")

    # every decap gate must be on, or the capacitance is not the cell's own
    biases = BIAS.findall(run.stdout)
    if len(biases) != 2 * len(gates):
        fail(f"{master}: {len(biases)} of {2 * len(gates)} gate voltages read (see {folder}/ngspice.log)")
    for device, model, value in biases:
        try:
            on = float(value) > 0.9 * voltage if model.lower().startswith("n") else float(value) < 0.1 * voltage
        except ValueError:
            fail(f"{master}: gate of {device} reads '{value}' (see {folder}/ngspice.log)")
        if not on:
            fail(f"{master}: {device} ({model}) has its gate at {value} V over VSS, so the operating point is not the decap's own")

    low, high = values["current_low"], values["current_high"]
    if abs(low - high) > 0.01 * max(abs(low), abs(high)) + 1e-15:
        fail(f"{master}: supply current {low:g} A read at VSS and {high:g} A read at VDD differ by over 1 %")
    current = (low + high) / 2
    if current < 0 or values["capacitance"] <= 0:
        fail(f"{master}: current {current:g} A and capacitance {values['capacitance']:g} F are not physical")
    return current, values["capacitance"]


def read_counts(path):
    counts = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2 or not words[1].isdigit() or not MASTER.match(words[0]):
                    fail(f"{path}:{number}: expected 'MASTER COUNT', read '{line.strip()}'")
                counts[words[0]] = counts.get(words[0], 0) + int(words[1])
    except OSError as problem:
        fail(f"{path}: {problem.strerror}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", default="DECAPx1,DECAPx2,DECAPx4,DECAPx6,DECAPx10")
    parser.add_argument("--flavours", default="L")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"])
    parser.add_argument("--frequency", type=float, default=1e9, help="AC frequency in Hz")
    parser.add_argument("--tie", action="append", default=[], metavar="PIN=0|1|open",
                        help="level of a signal pin, for cells other than decap")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "decap_cells"))
    parser.add_argument("--csv")
    parser.add_argument("--counts")
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        fail("ngspice is not on PATH")

    ties = {}
    for tie in args.tie:
        pin, _, level = tie.partition("=")
        if level not in ("0", "1", "open"):
            fail(f"--tie {tie} is not PIN=0, PIN=1 or PIN=open")
        ties[pin] = level

    masters = [f"{cell}_ASAP7_75t_{flavour}" for flavour in args.flavours.split(",") for cell in args.cells.split(",")]
    counts = read_counts(args.counts) if args.counts else {}
    masters += [master for master in counts if master not in masters]

    rows = []
    netlists = {}
    for master in masters:
        match = MASTER.match(master)
        if not match:
            fail(f"{master} is not a cell name of the kit")
        flavour = match.group(2)

        if flavour not in netlists:
            path = os.path.join(KIT, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            netlists[flavour] = (read_subcircuits(path), cell_widths(flavour), corner_conditions(args.corner, flavour))
        subcircuits, widths, (voltage, temperature) = netlists[flavour]

        text = cell_deck_text(subcircuits, master)
        if text is None:
            fail(f"{master} is not in the kit's {flavour} netlist")
        if master not in widths:
            fail(f"{master} is not in the {flavour} LEF")
        width, height = widths[master]

        ports = subcircuits[master][0].split()[2:]
        gates = []
        if master.startswith("DECAP"):
            devices = [statement.split() for statement in subcircuits[master] if statement[0] in "mM"]
            gates = [("N" + words[0], words[2], words[5]) for words in devices]
            if not gates:
                fail(f"{master} holds no transistors")
        current, capacitance = measure(master, text, ports, gates, ties, args.corner, voltage, temperature, args.frequency, args.work)
        rows.append({
            "cell": master,
            "corner": args.corner,
            "voltage_v": voltage,
            "temperature_c": temperature,
            "width_um": width,
            "current_pa": current * 1e12,
            "leakage_nw": voltage * current * 1e9,
            "capacitance_ff": capacitance * 1e15,
            "ff_per_um2": capacitance * 1e15 / (width * height),
        })

    # table
    print(f"corner {args.corner}, {rows[0]['voltage_v']:g} V, {rows[0]['temperature_c']:g} C, "
          f"capacitance at {args.frequency:g} Hz")
    print(f"{'cell':<24} {'width um':>9} {'current pA':>11} {'leakage nW':>11} {'cap fF':>9} {'fF/um2':>8}")
    for row in rows:
        print(f"{row['cell']:<24} {row['width_um']:>9.3f} {row['current_pa']:>11.3f} {row['leakage_nw']:>11.3e} "
              f"{row['capacitance_ff']:>9.3f} {row['ff_per_um2']:>8.2f}")

    if args.csv:
        with open(args.csv, "w", newline="") as text:
            writer = csv.DictWriter(text, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.6g}" if isinstance(value, float) else value
                                 for key, value in row.items()})

    if counts:
        by_cell = {row["cell"]: row for row in rows}
        instances = sum(counts.values())
        leakage = sum(count * by_cell[master]["leakage_nw"] for master, count in counts.items())
        capacitance = sum(count * by_cell[master]["capacitance_ff"] for master, count in counts.items())
        print(f"total of {instances} cells in {args.counts}: leakage {leakage / 1e3:.3f} uW, "
              f"capacitance {capacitance / 1e3:.3f} pF")


if __name__ == "__main__":
    main()
