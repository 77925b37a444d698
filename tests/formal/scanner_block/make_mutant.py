#!/usr/bin/env python3
"""Write a mutant copy of the block scanner for the side-by-side proof."""

import argparse
import pathlib
import re
import sys

MODULE = "age_block_scanner"
BRANCH = "end else if (state == SCAN_NEXT) begin"
STATEMENT = "block <= block + 11'd4;"

# scanner_miter.sv names the states by these encodings
STATES = ["SCAN_START", "SCAN_READ", "SCAN_ADVANCE", "SCAN_NEXT", "SCAN_SETUP"]

# The sign-off mutant inverts bit 2 at the output of the mux that picks the
# SCAN_NEXT value of block over its held value. In the netlist that output
# feeds block in every state but SCAN_START, SCAN_READ and SCAN_ADVANCE, so
# the copy here flips bit 2 in SCAN_NEXT and in the states after it (the
# added else). next_only flips it in SCAN_NEXT alone and must be seen; copy
# changes nothing, a check of the harness itself. Each mutant also carries
# the difference that block holds in SCAN_SETUP, for the miter's invariant.
MUTATIONS = {
    "bit2": ("block <= (block + 11'd4) ^ 11'd4;", "block <= block ^ 11'd4;", "11'd4"),
    "next_only": ("block <= (block + 11'd4) ^ 11'd4;", None, "11'd0"),
    "copy": (STATEMENT, None, "11'd0"),
}


def fail(message):
    print(f"make_mutant: {message}", file=sys.stderr)
    sys.exit(1)


def check_states(text):
    match = re.search(r"typedef\s+enum\s+logic\s*\[2:0\]\s*\{([^}]*)\}\s*scan_state_t;", text)
    if not match:
        fail("scan_state_t not found")
    states = [state.strip() for state in match.group(1).split(",")]
    if states != STATES:
        fail(f"scan_state_t is {states}, the miter expects {STATES}")


def mutate(text, mutation, name):
    # Module name
    header = re.compile(rf"^module\s+{MODULE}\b", re.MULTILINE)
    headers = header.findall(text)
    if len(headers) != 1:
        fail(f"module {MODULE} found {len(headers)} times, expected once")
    text = header.sub(f"module {name}", text)

    # Statement inside the SCAN_NEXT branch
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == STATEMENT]
    if len(hits) != 1:
        fail(f"statement '{STATEMENT}' found {len(hits)} times, expected once")
    hit = hits[0]
    branch = None
    for i in range(hit - 1, -1, -1):
        if lines[i].lstrip().startswith(("end else if", "if (", "end else begin")):
            branch = lines[i].strip()
            break
    if branch != BRANCH:
        fail(f"statement is not in the branch '{BRANCH}' (found in '{branch}')")

    indent = lines[hit][: len(lines[hit]) - len(lines[hit].lstrip())]
    next_value, other_value, setup_flip = MUTATIONS[mutation]
    lines[hit] = indent + next_value

    # Else branch after the SCAN_NEXT branch, ahead of its closing end
    if other_value is not None:
        branch_indent = indent[:-2]
        close = next((i for i in range(hit + 1, len(lines))
                      if lines[i] == branch_indent + "end"), None)
        if close is None:
            fail("end of the SCAN_NEXT branch not found")
        lines[close:close] = [branch_indent + "end else begin", indent + other_value]

    # Difference in SCAN_SETUP, read by the miter
    module_line = next(i for i, line in enumerate(lines) if line.startswith(f"module {name}"))
    end_ports = next(i for i in range(module_line, len(lines)) if lines[i].strip() == ");")
    lines.insert(end_ports + 1, f"  wire [10:0] setup_flip = {setup_flip};")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=pathlib.Path,
                        help="age_block_scanner.sv to read")
    parser.add_argument("--out", required=True, type=pathlib.Path,
                        help="mutant file to write")
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="bit2")
    parser.add_argument("--name", default=f"{MODULE}_mutant",
                        help="module name of the mutant")
    args = parser.parse_args()

    try:
        text = args.rtl.read_text()
    except OSError as error:
        fail(f"cannot read {args.rtl}: {error.strerror}")

    check_states(text)
    mutant = mutate(text, args.mutation, args.name)
    if args.mutation != "copy" and mutant.count(MUTATIONS[args.mutation][0]) != 1:
        fail("mutated statement not written")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(mutant)
    print(f"make_mutant: {args.mutation} written to {args.out}")


if __name__ == "__main__":
    main()
