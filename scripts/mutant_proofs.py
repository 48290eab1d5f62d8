#!/usr/bin/env python3
# Mutant proofs against the RTL

import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MUTANTS = ROOT / "tests" / "mutants"
FF_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
            "$sdffce", "$dffsr", "$dffsre", "$ff"}


def log(message):
    print(f"mutant_proofs: {message}", flush=True)


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def design_script(rtl, keep, free_start, watch, mode, name, out):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    sources = " ".join(str(rtl / Path(f).name) for f in files)
    keep_cells = " ".join(f"radome_ical/c:{cell}" for cell in keep)
    free = " ".join(f"w:{wire}" for wire in free_start)
    start = f"setundef -zero -init {free} %ci1 %n" if free else "setundef -zero -init"
    watched = " ".join(f"radome_ical/w:{wire}" for wire in watch)
    traces = "radome_ical/w:*u_macro.access_q radome_ical/w:*u_macro.pins_q"
    if mode == "watch":
        # Compare only the watched signals. The SRAM pins are compared once they are cut: up to
        # the first cycle in which either differs, both designs read the same words.
        outputs = f"expose {watched}\nselect -set kept {watched}\ndelete -port radome_ical/o:* @kept %d"
    elif mode == "cut":
        # Feed every reader of a watched signal from one input that both designs share
        outputs = f"expose -cut {watched}\ndelete -port {watched}"
    elif mode == "first":
        outputs = f"expose {watched}"
    else:
        outputs = ""
    return f"""
read_verilog -sv {ROOT}/tests/scan/sg13g2_slgcp_1.v {MUTANTS}/sram.v
read_slang -j 1 --keep-hierarchy --top radome_ical -DFUNCTIONAL --ignore-assertions {sources}
hierarchy -top radome_ical
proc

# Cut out every instance outside the scope
select -set inst radome_ical/c:* radome_ical/t:$* %d
select -set keep {keep_cells}
select -set cut @inst @keep %d
select -set reads @cut %ci1 @cut %d
select -set drives @cut %co1 @cut %d
select -set observe @reads @drives %d radome_ical/i:* %d
expose @observe
delete @cut

# Hold scan_en low, since the RTL has no scan chain
delete -port radome_ical/scan_en
cd radome_ical
connect -set scan_en 1'b0
cd ..

flatten
expose {traces}
{outputs}
setundef -undriven -expose
formalff -declockgate
formalff -declockgate
formalff -declockgate
techmap
opt_clean
rename radome_ical {name}
write_json {out}/{name}_x.json
setundef -zero
{start}
write_json {out}/{name}.json
write_rtlil {out}/{name}.il
"""


def check_clocks(path):
    # Refuse a latch, a memory or a second clock, so that one clock stands for all
    module = next(iter(json.loads(path.read_text())["modules"].values()))
    clock = module["ports"]["clk"]["bits"][0]
    problems = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if "LATCH" in kind.upper() or kind.startswith("$mem") or not kind.startswith("$"):
            problems.append(f"{kind} {name}")
        elif kind in FF_TYPES or re.match(r"\$_(AL|S|DFF|FF)", kind):
            if kind not in ("$ff", "$_FF_") and pins.get("CLK", pins.get("C")) != [clock]:
                problems.append(f"{kind} {name} on another clock")
        else:
            for pin, bits in pins.items():
                if cell["port_directions"].get(pin) == "input" and clock in bits:
                    problems.append(f"{kind} {name} reads the clock")
    return problems


def output_ports(path):
    module = next(iter(json.loads(path.read_text())["modules"].values()))
    return [name for name, port in module["ports"].items() if port["direction"] == "output"]


def undefined_bits(path):
    module = next(iter(json.loads(path.read_text())["modules"].values()))
    return sum(bits.count("x") for cell in module["cells"].values()
               for bits in cell["connections"].values())


def free_start_kept(path, wire, may_go):
    # Once the watched signals are cut, a register read only through them has no reader left
    module = next(iter(json.loads(path.read_text())["modules"].values()))
    net = module["netnames"].get(wire)
    if net is None:
        return may_go
    return set(net["attributes"].get("init", "x")) <= {"x"}


def engine_limit(command, args):
    found = re.search(r"-T (\d+)", command)
    return int(found.group(1)) if found else args.budget


def search(work, entry, engines, args):
    # Merge the registers that stay equal, which keeps the behaviour from the start state
    started = time.time()
    merge = (f"read_aiger {work}/miter.aig; print_stats; &get -n; &scorr -C 20000; &put; print_stats; "
             f"write_aiger {work}/reduced.aig")
    status = run(["yosys-abc", "-c", merge], work / "merge.log", args.budget)
    if status is None:
        return "undecided", f"the register merge did not end, see {work}/merge.log"
    if status != 0 or not (work / "reduced.aig").exists():
        return "error", f"the register merge failed, see {work}/merge.log"
    attempts = [f"merge {time.time() - started:.0f} s"]

    # Take a merge that leaves a constant output as the answer
    header = (work / "reduced.aig").read_bytes().split(b"\n", 2)
    sizes = header[0].split()
    if sizes[3] == b"0" and sizes[5] == b"0" and header[1] in (b"0", b"1"):
        if header[1] == b"0":
            return "equivalent", "the register merge left no difference"
        return "different", "the register merge left outputs that always differ"

    # Run the engines in turn until one decides
    frames = "no"
    for index, command in enumerate(engines):
        step = f"{index}_{command.split()[0]}"
        started = time.time()
        # In the proof's folder, since dprove writes an unsolved miter into the working folder
        status = run(["yosys-abc", "-c", f"read_aiger {work}/reduced.aig; {command}"],
                     work / f"{step}.log", engine_limit(command, args) + 300, cwd=work)
        seconds = time.time() - started
        text = (work / f"{step}.log").read_text() if (work / f"{step}.log").exists() else ""
        attempts.append(f"{command} {seconds:.0f} s")
        tried = ", ".join(attempts)
        if status is None:
            continue
        ended = re.search(r"was asserted in frame|^Property proved|^Networks are"
                          r"|No output (asserted|failed)|UNDECIDED|Reached timeout", text, re.M)
        if status != 0 or not ended:
            return "error", (f"{command} ended with status {status} and no verdict, "
                             f"see {work}/{step}.log")
        found = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", text)
        if status == 0 and found:
            free = entry.get("free")
            caveat = f", with {', '.join(free)} free" if free else ""
            return "different", (f"{command} found a difference in cycle {found.group(1)}{caveat} "
                                 f"({tried})")
        reached = re.search(r"No output (?:asserted|failed) in (\d+) frames", text)
        if reached:
            frames = reached.group(1)
        proved = re.search(r"^(Property proved|Networks are equivalent)", text, re.M)
        if status == 0 and proved and not found:
            return "equivalent", f"{command} proved the miter ({tried})"
    return "undecided", f"no difference in {frames} cycles and no proof ({', '.join(attempts)})"


def cut_readers(path, out, patterns):
    # Give the readers of each cut signal an input of their own, and keep its driver on the
    # output. This works on bits, because expose -cut leaves a signal unconnected when an alias
    # of another name drives it.
    design = json.loads(path.read_text())
    module = next(iter(design["modules"].values()))
    ports = module["ports"]
    names = [name for name, port in ports.items() if port["direction"] == "output"
             and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    top = max(bit for net in module["netnames"].values() for bit in net["bits"]
              if isinstance(bit, int))
    rewire = {}
    for name in names:
        fresh = []
        for bit in ports[name]["bits"]:
            if isinstance(bit, int) and bit not in rewire:
                top += 1
                rewire[bit] = top
            fresh.append(rewire.get(bit, bit))
        ports[f"{name}.i"] = {"direction": "input", "bits": fresh}
        module["netnames"][f"{name}.i"] = {"hide_name": 0, "bits": fresh, "attributes": {}}
    read = 0
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                read += sum(bit in rewire for bit in bits)
                cell["connections"][pin] = [rewire.get(bit, bit) for bit in bits]
    out.write_text(json.dumps(design))
    return {name: len(ports[name]["bits"]) for name in names}, read


def feed_from_gold(raw, out, pairs):
    # Let the readers of each cut signal in both designs take the gold driver
    design = json.loads(raw.read_text())
    module = design["modules"]["miter"]
    ports = module["ports"]
    rewire = {}
    for signal in pairs:
        source = ports[f"gold_{signal}"]["bits"]
        for old, new in zip(ports[f"in_{signal}.i"]["bits"], source):
            rewire[old] = new
        del ports[f"in_{signal}.i"]
    for name in [name for name in ports if name.startswith(("gold_", "gate_"))]:
        del ports[name]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [rewire.get(bit, bit) for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = [rewire.get(bit, bit) for bit in net["bits"]]
    out.write_text(json.dumps(design))
    return len(rewire)


def miter(entry, scope, mode, work, args):
    work.mkdir(parents=True, exist_ok=True)
    free_signals = entry.get("free", [])
    signals = entry.get("cut", []) + free_signals if mode == "first" else entry.get("watch", [])

    # Read both designs, cut to the scope
    for name, rtl, free in (("gold", ROOT / "rtl", []),
                            ("gate", work.parent / "rtl", entry["free_start"])):
        script = work / f"{name}.ys"
        script.write_text(design_script(rtl, scope, free, signals, mode, name, work))
        if run(["yosys", "-q", "-l", str(work / f"{name}.log"), str(script)],
               work / f"{name}.out", 1800) != 0:
            return "error", f"yosys failed on {name}, see {work}/{name}.log"
        outputs = output_ports(work / f"{name}.json")
        if mode == "watch" and len(outputs) < len(signals) or not outputs:
            return "error", f"{name}: only the outputs {outputs} are compared"
        if mode == "first":
            pairs, read = cut_readers(work / f"{name}.json", work / f"{name}_cut.json", signals)
            if not all(any(fnmatch.fnmatchcase(cut, pattern) for cut in pairs)
                       for pattern in signals) or not read:
                return "error", f"{name}: only {sorted(pairs)} are cut, with {read} reader pins"
            log(f"{entry['name']} {mode}: {name} cuts {len(pairs)} signals before {read} "
                "reader pins")
        problems = check_clocks(work / f"{name}.json")
        if problems:
            return "error", f"{name}: {problems[0]} ({len(problems)} in all)"
        undef = undefined_bits(work / f"{name}_x.json")
        if undef:
            log(f"{entry['name']} {mode}: {name} has {undef} undefined bits, read as 0 in both")
        for wire in free:
            if not free_start_kept(work / f"{name}.json", wire, mode == "cut"):
                return "error", f"{name}: {wire} is missing or has a start value"

    # Join them in a miter
    if mode == "first":
        (work / "join.ys").write_text(f"""
read_json {work}/gold_cut.json
read_json {work}/gate_cut.json
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
write_json {work}/miter_raw.json
""")
        if run(["yosys", "-q", "-l", str(work / "join.log"), str(work / "join.ys")],
               work / "join.out", 1800) != 0:
            return "error", f"yosys failed on the miter, see {work}/join.log"
        fed = {signal: width for signal, width in pairs.items()
               if not any(fnmatch.fnmatchcase(signal, pattern) for pattern in free_signals)}
        bits = feed_from_gold(work / "miter_raw.json", work / "miter_fed.json", fed)
        log(f"{entry['name']} {mode}: {len(pairs)} cut signals, {bits} bits fed from gold, "
            f"{len(pairs) - len(fed)} free")
        source = f"read_json {work}/miter_fed.json"
    else:
        source = f"read_rtlil {work}/gold.il\nread_rtlil {work}/gate.il\n" \
                 "miter -equiv -flatten gold gate miter"

    # Write the model
    (work / "miter.ys").write_text(f"""
{source}
hierarchy -top miter
async2sync
dffunmap
techmap
opt_clean
aigmap
tee -o {work}/miter_stat.txt stat
write_aiger -zinit -map {work}/miter.map {work}/miter.aig
""")
    if run(["yosys", "-q", "-l", str(work / "miter.log"), str(work / "miter.ys")],
           work / "miter.out", 1800) != 0:
        return "error", f"yosys failed on the miter, see {work}/miter.log"
    stat = (work / "miter_stat.txt").read_text()
    ports = re.search(r"(\d+)\s+port bits", stat)
    latches = re.search(r"(\d+)\s+\$_DFF_P_", stat)
    log(f"{entry['name']} {mode}: miter of {ports.group(1) if ports else '?'} port bits and "
        f"{latches.group(1) if latches else '?'} registers")
    default = [f"bmc3 -F {args.depth} -T {args.bmc}", f"pdr -T {args.budget}"]
    return search(work, entry, entry.get("engines", default), args)


def prove(entry, scope, args, out):
    number = entry["number"]
    work = out / entry.get("name", str(number))
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    started = time.time()

    # Build the mutated copy of the RTL
    shutil.copytree(ROOT / "rtl", work / "rtl")
    patch = MUTANTS / entry["patch"]
    if run(["patch", "-p1", "-d", str(work), "-i", str(patch)], work / "patch.log", 60) != 0:
        return number, "error", "the patch does not apply", 0.0
    changed = subprocess.run(["diff", "-r", str(ROOT / "rtl"), str(work / "rtl")],
                             capture_output=True, text=True).stdout
    if not changed:
        return number, "error", "the patch changes nothing", 0.0

    # Compare the ports and the cut signals, whose readers in both designs take the gold value
    if entry.get("cut") or entry.get("free"):
        verdict, detail = miter(entry, scope, "first", work / "first", args)
        return number, verdict, f"ports and cut signals: {detail}", time.time() - started

    if not entry.get("watch"):
        verdict, detail = miter(entry, scope, "full", work / "full", args)
        return number, verdict, f"ports: {detail}", time.time() - started

    # Prove the watched signals equal, then the ports with those signals shared
    verdict, detail = miter(entry, scope, "watch", work / "watch", args)
    log(f"{entry['name']} watch: {verdict}, {detail}")
    if verdict != "equivalent":
        verdict = {"different": "watch differs"}.get(verdict, verdict)
        return number, verdict, f"watched signals: {detail}", time.time() - started
    verdict, detail = miter(entry, scope, "cut", work / "cut", args)
    if verdict == "different":
        verdict = "undecided"
    return number, verdict, f"watched signals equal, ports with them shared: {detail}", \
        time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the mutated copies and logs")
    parser.add_argument("--budget", type=int, default=1800, help="seconds for each search")
    parser.add_argument("--bmc", type=int, default=120, help="seconds for the short search")
    parser.add_argument("--depth", type=int, default=40, help="cycles of the short search")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--config", default=str(MUTANTS / "mutants.toml"))
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    entries = config["mutant"]
    if args.only:
        chosen = set(args.only.split(","))
        entries = [entry for entry in entries if entry.get("name", str(entry["number"])) in chosen]
    open_list = config.get("open", {})
    out = Path(args.build).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Run the proofs
    for entry in entries:
        entry.setdefault("name", str(entry["number"]))
        log(f"{entry['name']}: {entry['change']}, scope {entry['scope']}, expect {entry['expect']}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda e: prove(e, config["scopes"][e["scope"]], args, out), entries))

    # Judge each verdict
    failed = 0
    lines = []
    for entry, (number, verdict, detail, seconds) in zip(entries, results):
        if verdict == entry["expect"]:
            outcome = "pass"
        elif verdict == "undecided" and entry["name"] in open_list:
            outcome = f"open survivor ({open_list[entry['name']]})"
        else:
            outcome = "FAIL"
            failed += 1
        line = (f"mutant {entry['name']}: {verdict}, expected {entry['expect']}, {outcome}; "
                f"{detail}; {seconds:.0f} s")
        lines.append(line)
        log(line)
    (out / "verdicts.txt").write_text("\n".join(lines) + "\n")
    if failed:
        log(f"{failed} of {len(entries)} verdicts failed")
        sys.exit(1)
    log(f"all {len(entries)} verdicts as expected")


if __name__ == "__main__":
    main()
