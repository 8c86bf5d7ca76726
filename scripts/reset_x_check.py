#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

BENCH = "tests/reset_x_tb.sv"
SRAM_MODEL = "tb/fakeram_256x128.v"
PROPERTY = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")


def default_files():
    rtl = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
    return ["rtl/ibuf_pkg.sv"] + [name for name in rtl if name != "rtl/ibuf_pkg.sv"] + [SRAM_MODEL]


def blank_properties(text):
    pieces = []
    position = 0
    count = 0
    while True:
        match = PROPERTY.search(text, position)
        if not match:
            pieces.append(text[position:])
            return "".join(pieces), count
        pieces.append(text[position:match.start()])
        depth = 1
        cursor = match.end()
        while depth:
            if cursor >= len(text):
                raise ValueError("unbalanced property")
            depth += {"(": 1, ")": -1}.get(text[cursor], 0)
            cursor += 1
        end = text.index(";", cursor)
        pieces.append("\n" * text.count("\n", match.start(), end + 1))
        position = end + 1
        count += 1


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s: {' '.join(command)}\n")
        return None, ""
    except OSError as error:
        log.write_text(f"{error}\n")
        return -1, str(error)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", help="file list, one source a line, in compile order")
    parser.add_argument("--build", default="build/checks/reset_x")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    # SOURCES
    if args.files:
        lines = pathlib.Path(args.files).read_text().split("\n")
        files = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    else:
        files = default_files()
    missing = [name for name in files + [BENCH] if not pathlib.Path(name).is_file()]
    if not files or missing:
        print(f"FAIL missing sources: {' '.join(missing) or 'empty file list'}")
        return 1

    # Icarus rejects every concurrent assertion, even with -gno-assertions, so each copy has
    # them blanked line for line. Line numbers in messages still match the sources.
    build = pathlib.Path(args.build)
    sources = build / "src"
    sources.mkdir(parents=True, exist_ok=True)
    copies = []
    blanked = 0
    for name in files:
        text, count = blank_properties(pathlib.Path(name).read_text())
        copy = sources / name.lstrip("/")
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(str(copy))
        blanked += count
    print(f"INFO {len(files)} sources, {blanked} concurrent assertions left out for Icarus")

    # COMPILE
    image = build / "reset_x.vvp"
    image.unlink(missing_ok=True)
    status, output = run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(image), *copies, BENCH],
                         build / "compile.log", args.timeout)
    if status != 0 or not image.is_file():
        errors = [line.replace(str(sources) + "/", "") for line in output.splitlines()
                  if "error" in line or "assert" in line]
        for line in list(dict.fromkeys(errors))[:20]:
            print(line)
        reason = "timed out" if status is None else f"exit {status}"
        print(f"FAIL iverilog ({reason}), see {build / 'compile.log'}")
        return 1

    # SIMULATE
    status, output = run(["vvp", "-n", str(image)], build / "simulate.log", args.timeout)
    for line in output.splitlines():
        if line.startswith(("PASS", "FAIL", "INFO", "RESET-X")):
            print(line)
    if status != 0:
        print(f"FAIL vvp ({'timed out' if status is None else f'exit {status}'})")
        return 1
    if "RESET-X PASS" not in output or re.search(r"^FAIL", output, re.MULTILINE):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
