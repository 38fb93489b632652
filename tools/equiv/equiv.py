#!/usr/bin/env python3
"""Equivalence of one netlist against the RTL with eqcheck."""

import argparse
import gzip
import hashlib
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# driver's own exit codes, above those of eqcheck (0 to 5)
EXIT_SETUP = 6
EXIT_TIMEOUT = 7
EXIT_UNGUIDED = 8

PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
REGISTER_KIND = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+?)\$_[A-Z0-9_]*_ (\s*\()", re.M)
BOX_MODULE = re.compile(r"(?:\(\*[^)]*\*\)\s*)?\bmodule\s+([A-Za-z_][\w$]*)\b.*?\bendmodule\b", re.S)
LADDER_LEFT_OUT = "ladder left out"


class SetupError(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def run(command, log, cwd=None, timeout=None, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                timeout=timeout, env=env)
    return result.returncode


def liberty_files(flavours, macros):
    """Ask the flow's own view list for the slow-corner Liberty files."""
    script = (f"source {{{ROOT / 'flow' / 'common' / 'asap7.tcl'}}}\n"
              f"puts [join [asap7_liberty SS {{{flavours}}}] \\n]\n")
    for macro in macros:
        script += f"puts [asap7_macro_liberty {macro}]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SetupError(f"no Liberty list: {result.stderr.strip()}")
    files = result.stdout.split()
    for path in files:
        if not os.path.isfile(path):
            raise SetupError(f"Liberty file {path} is missing")
    return files


def drop_output_port(text, port):
    """Turn an output port of the netlist's top module into a plain wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SetupError("netlist has no module header")
    ports = header.group(1)
    names = [p.strip() for p in ports.split(",")]
    if port not in names:
        raise SetupError(f"netlist has no port {port}")
    kept = ",\n    ".join(p for p in names if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        raise SetupError(f"netlist declares no output {port}")
    return text


def tie_block_scan_inputs(text, pin, width):
    """Tie every block instance's scan input pin to zero."""
    pattern = re.compile(r"\." + re.escape(pin) + r"\s*\(")
    pieces = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise SetupError(f"unbalanced connection of .{pin}")
        pieces.append(text[position:match.start()])
        pieces.append(f".{pin}({{{width}{{1'b0}}}})")
        position = index
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def break_one_gate(text, near=None):
    """Change one two-input NAND into an AND with the same pins: the first of
    the netlist, or with near, the first that drives the D pin of a register
    whose name holds near.

    A proof from reset finds a change only where some input sequence makes it
    show at a port within its budget, which the first NAND of a large top
    need not give."""
    if near is None:
        match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_(R|L|SL)(\s+)(\S+)", text, re.M)
        if not match:
            raise SetupError("no NAND2x1 gate to change")
    else:
        data_nets = set()
        for register in re.finditer(r"^\s*(?:SDF|DFF)\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
            data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", register.group(2))
            if data and near in register.group(1):
                data_nets.add(data.group(1))
        match = None
        for candidate in re.finditer(r"^(\s*)NAND2x1_ASAP7_75t_(R|L|SL)(\s+)(\S+)(\s*\((.*?)\);)", text, re.M | re.S):
            output = re.search(r"\.Y\(\s*([^)\s]+)\s*\)", candidate.group(6))
            if output and output.group(1) in data_nets:
                match = candidate
                break
        if not match:
            raise SetupError(f"no NAND2x1 gate in front of a register of {near} to change")
    changed = f"{match.group(1)}AND2x2_ASAP7_75t_{match.group(2)}{match.group(3)}{match.group(4)}"
    return text[:match.start()] + changed + text[match.end(4):], match.group(4)


def base_register_names(text):
    """Drop the cell kind that synthesis appends to each register's name."""
    return REGISTER_KIND.subn(r"\1\2 \3", text)


def stage_files(stages):
    """Netlists that the ladder and the hint file name, in the stages folder."""
    names = []
    for listing, key in (("ladder.txt", "stage"), ("hints.lec", "middle")):
        path = stages / listing
        if not path.is_file():
            raise SetupError(f"no {listing} among the synthesis stages")
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and words[0] == key and words[2] not in names:
                names.append(words[2])
    if not names:
        raise SetupError(f"ladder.txt in {stages} names no stage")
    return [stages / name for name in names]


def define_boxes(stages, boxes_text):
    """Add the box modules to each stage that instantiates them undefined.

    Synthesis writes the stages with the boxes as bare instances, and the
    checker leaves out any stage that holds an undefined module."""
    boxes = {match.group(1): match.group(0) for match in BOX_MODULE.finditer(boxes_text)}
    if not boxes:
        raise SetupError("the reference's box file defines no module")
    changed = 0
    for path in stage_files(stages):
        if not path.is_file():
            raise SetupError(f"stage {path.name} named in the ladder is missing")
        packed = path.suffix == ".gz"
        text = gzip.decompress(path.read_bytes()).decode() if packed else path.read_text()
        missing = [name for name in boxes
                   if re.search(r"^\s*" + re.escape(name) + r"\s", text, re.M)
                   and not re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)]
        if not missing:
            continue
        text += "\n" + "\n".join(boxes[name] for name in missing) + "\n"
        if packed:
            path.write_bytes(gzip.compress(text.encode()))
        else:
            path.write_text(text)
        changed += 1
    return sorted(boxes), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="name of the check and of its folder")
    parser.add_argument("--work", required=True, help="build folder of the checks")
    parser.add_argument("--template", required=True, help="job file template")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--golden-netlist", help="netlist that stands as the reference, with --rtl giving its boxes")
    parser.add_argument("--base-names", action="store_true",
                        help="pair registers by their names without the cell kind that synthesis appends")
    parser.add_argument("--odb", help="layout database whose netlist is checked")
    parser.add_argument("--flavours", default="RVT LVT SLVT")
    parser.add_argument("--macro", action="append", default=[], help="macro whose Liberty view is read")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins")
    parser.add_argument("--scan", action="store_true", help="the netlist holds scan flops")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--tie-block-scan", metavar="PIN",
                        help="tie this scan input of every block instance to zero on both sides")
    parser.add_argument("--tie-width", type=int, default=8, help="width of that pin")
    parser.add_argument("--stages", help="synthesis stages for the checker's hints")
    parser.add_argument("--break-one-gate", action="store_true", help="change one gate (self test)")
    parser.add_argument("--break-near", help="change a gate in front of a register whose name holds this")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--pnr", default="laypnr")
    parser.add_argument("--checker", default="eqcheck --config")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall budget of the proof, s")
    args = parser.parse_args()

    name = args.name
    folder = pathlib.Path(os.path.realpath(args.work)) / name
    try:
        code = check(args, name, folder)
    except SetupError as error:
        say(name, f"FAIL (setup): {error}")
        code = EXIT_SETUP
    except subprocess.TimeoutExpired as error:
        say(name, f"FAIL (time-out after {error.timeout:.0f} s): {error.cmd[0]}")
        code = EXIT_TIMEOUT
    except Exception as error:
        # keep exit 1 for a real difference alone, which the self test expects
        say(name, f"FAIL (driver stopped): {error!r}")
        code = EXIT_SETUP
    return code


def check(args, name, folder):
    # Lay out the working folder, inputs one folder below
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    start = time.monotonic()

    # Take the netlist, from the layout database if asked
    netlist = inputs / "net.v"
    if args.odb:
        if not os.path.isfile(args.odb):
            raise SetupError(f"layout database {args.odb} is missing")
        say(name, f"writing the netlist of {args.odb}")
        env = dict(os.environ, EQUIV_ODB=os.path.abspath(args.odb), EQUIV_NETLIST=str(netlist))
        code = run(shlex.split(args.pnr) + ["-threads", str(args.threads), "-exit",
                                            str(HERE / "write_netlist.tcl")],
                   folder / "write_netlist.log", timeout=600, env=env)
        if code != 0 or not netlist.is_file():
            raise SetupError(f"netlist not written from {args.odb}, see {folder / 'write_netlist.log'}")
        source = args.odb
    elif args.netlist:
        if not os.path.isfile(args.netlist):
            raise SetupError(f"netlist {args.netlist} is missing")
        shutil.copyfile(args.netlist, netlist)
        source = args.netlist
    else:
        raise SetupError("give --netlist or --odb")
    text = netlist.read_text()
    if args.odb:
        say(name, f"netlist written from {source} (sha256 {digest(source)}), sha256 {digest(netlist)}")
    else:
        say(name, f"netlist {source} (sha256 {digest(source)})")

    # Change one gate for the self test
    if args.break_one_gate:
        text, instance = break_one_gate(text, args.break_near)
        say(name, f"instance {instance} changed from NAND2x1 to AND2x2")

    # Take the scan outputs off a copy of the netlist
    if args.scan:
        text = drop_output_port(text, args.scan_out)
        say(name, f"scan outputs {args.scan_out} taken off the netlist copy, scan_en held at 0")
    if args.tie_block_scan:
        text, count = tie_block_scan_inputs(text, args.tie_block_scan, args.tie_width)
        if count == 0:
            raise SetupError(f"no block pin .{args.tie_block_scan} in the netlist")
        say(name, f"{count} block connections of {args.tie_block_scan} tied to zero in the netlist copy")
    if args.base_names:
        text, count = base_register_names(text)
        say(name, f"{count} register names taken without their cell kind in the netlist copy")
    netlist.write_text(text)

    # Note the physical-only cells, which have no function
    masters = {}
    for master, _ in INSTANCE.findall(text):
        if PHYSICAL_CELL.match(master):
            masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items()):
        say(name, f"physical-only cell {master}: {count} instances ignored")

    # Write the reference from the RTL
    libraries = liberty_files(args.flavours, args.macro)
    command = shlex.split(args.synth) + ["ref", "--top", args.top, "--threads", str(args.threads),
                                         "--findings", str(inputs / "ref.findings"),
                                         "-o", str(inputs / "ref.v")]
    for library in libraries:
        command += ["--lib", library]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for define in args.define:
        command += ["--define", define]
    if args.scan:
        command += ["--remove-port", args.scan_out]
    command += [os.path.abspath(path) for path in args.rtl]
    if args.golden_netlist:
        if not os.path.isfile(args.golden_netlist):
            raise SetupError(f"golden netlist {args.golden_netlist} is missing")
        golden = inputs / "golden.v"
        golden_text = pathlib.Path(args.golden_netlist).read_text()
        if args.base_names:
            golden_text, count = base_register_names(golden_text)
            say(name, f"{count} register names taken without their cell kind in the golden netlist copy")
        golden.write_text(golden_text)
        command.append(str(golden))
        say(name, f"reference of {args.top} from the netlist {args.golden_netlist} (sha256 {digest(args.golden_netlist)})")
    else:
        say(name, f"reference of {args.top} from {len(args.rtl)} RTL files")
    code = run(command, folder / "ref.log", timeout=900)
    if code != 0 or not (inputs / "ref.v").is_file():
        raise SetupError(f"reference not written (exit {code}), see {folder / 'ref.log'}")
    if args.tie_block_scan:
        reference = (inputs / "ref.v").read_text()
        reference, count = tie_block_scan_inputs(reference, args.tie_block_scan, args.tie_width)
        if count == 0:
            raise SetupError(f"no block pin .{args.tie_block_scan} in the reference")
        (inputs / "ref.v").write_text(reference)
        say(name, f"{count} block connections of {args.tie_block_scan} tied to zero in the reference")
    findings = (inputs / "ref.findings").read_text().splitlines()
    kinds = {}
    for line in findings:
        kind = line.split(" ", 1)[0]
        kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        raise SetupError(f"reference stopped, see {inputs / 'ref.findings'}")
    for kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "async"):
        if kind in kinds:
            say(name, f"reference finding: {kinds[kind]} of kind {kind}")

    # Copy the synthesis stages as hints
    hints = "[]"
    if args.stages:
        if not (os.path.isdir(args.stages) and os.listdir(args.stages)):
            raise SetupError(f"no synthesis stages in {args.stages}; synthesize again to write them")
        shutil.copytree(args.stages, inputs / "stages")
        hints = "['in/stages']"
        say(name, f"hints from {args.stages}")
        if args.blackbox:
            boxes, changed = define_boxes(inputs / "stages", (inputs / "ref.v.boxes").read_text())
            say(name, f"box {', '.join(boxes)} defined in {changed} stages of the hints")
    else:
        say(name, "no synthesis stages, proof without hints")

    # Fill the job template
    extra = []
    if args.scan:
        extra.append("constants: {scan_en: 0}")
    if masters:
        extra.append("ignored_cells: [" + ", ".join(f"'{m}'" for m in sorted(masters)) + "]")
    values = {
        "LIBERTY": "[" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "HINTS": hints,
        "BUDGET": str(args.budget),
        "THREADS": str(args.threads),
        "EXTRA": "\n".join(extra),
    }
    job = pathlib.Path(args.template).read_text()
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        raise SetupError(f"unfilled field in {args.template}")
    (folder / "job.yaml").write_text(job)

    # Run the checker; only exit 0 passes
    say(name, f"proof started, budget {args.budget} s, {args.threads} threads")
    began = time.monotonic()
    code = run(shlex.split(args.checker) + ["job.yaml"], folder / "run.log", cwd=folder,
               timeout=args.budget + 300)
    seconds = time.monotonic() - began
    report = folder / "report.json"
    verdict, why, guide = "none", "no report written", ""
    if report.is_file():
        data = json.loads(report.read_text())
        verdict = data.get("verdict", "none")
        why = data.get("why") or data.get("claim") or ""
        guide = " ".join(str(data.get("hints") or "").split())
    lines = (folder / "eqcheck.log").read_text().splitlines() if (folder / "eqcheck.log").is_file() else []
    closing = next((line.split("] ", 3)[-1] for line in reversed(lines) if "Verdict:" in line), "")
    if args.stages:
        say(name, f"hints: {guide[:240] or 'the report says nothing of them'}")

    with open(folder / "result.txt", "w") as out:
        out.write(f"check {name}\nnetlist {source}\nsha256 {digest(source)}\n")
        out.write(f"exit {code}\nverdict {verdict}\nseconds {seconds:.1f}\nhints {guide or 'none'}\n{closing}\n")

    # Refuse a pass whose search ran without its ladder, since such a search
    # may or may not end within the budget on another run
    unguided = args.stages and (not guide or LADDER_LEFT_OUT in guide)
    if code == 0 and verdict == "EQUIVALENT" and unguided:
        say(name, f"{closing}")
        say(name, f"FAIL (equivalent, but the checker did not read the synthesis stages, {seconds:.0f} s proof)")
        return EXIT_UNGUIDED
    if code == 0 and verdict == "EQUIVALENT":
        say(name, f"{closing}")
        say(name, f"PASS (equivalent, {seconds:.0f} s proof, {time.monotonic() - start:.0f} s in all)")
        return 0
    say(name, closing or why)
    if code == 0:
        say(name, f"FAIL (exit 0 but verdict {verdict})")
        return EXIT_SETUP
    labels = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job or reference refused",
              5: "checker could not run"}
    say(name, f"FAIL ({labels.get(code, 'exit ' + str(code))}, exit {code}, {seconds:.0f} s): {why}")
    return code


if __name__ == "__main__":
    sys.exit(main())
