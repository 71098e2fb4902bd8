#!/usr/bin/env python3
"""Writes a text input that breaks one target, for own-checks-bad (scripts/checks.mk).

  bad_inputs.py chains IN OUT   chain 0 loses its last flop in the chain report, so the
                                shift simulation expects one stage too few
  bad_inputs.py reset IN OUT    the compute reset synchronizer's flops lose their reset
                                pin (tied inactive) in the netlist, so the clk domain
                                leaves reset without ever entering it
"""
import re
import sys


def chains(text):
    lines = text.splitlines()
    start = lines.index("CHAIN 0")
    end = start + 1
    while end < len(lines) and len(lines[end].split()) == 3:
        end += 1
    if end == start + 1:
        sys.exit("chain 0 lists no flop")
    del lines[end - 1]
    out = []
    for line in lines:
        fields = line.split()
        if fields[:2] == ["chain", "0"] and len(fields) > 5 and fields[4] == "length":
            changed = re.sub(r"length(\s+)\d+", lambda m: f"length{m.group(1)}{int(fields[5]) - 1}", line, count=1)
            if changed == line:
                sys.exit("cannot rewrite the length of chain 0")
            line = changed
        out.append(line)
    return "\n".join(out) + "\n"


def reset(text):
    count = 0

    def untie(match):
        nonlocal count
        body, changes = re.subn(r"\.RESETN\([^)]*\)", ".RESETN(1'b1)", match.group(0))
        count += changes
        return body

    text = re.sub(r"\\u_clk_reset_sync\.stage[12]_n\S*\s+\(.*?\);", untie, text, flags=re.S)
    if count != 2:
        sys.exit(f"expected two reset pins of the compute reset synchronizer, found {count}")
    return text


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("chains", "reset"):
        sys.exit(__doc__)
    kind, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text = chains(text) if kind == "chains" else reset(text)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad {kind}: {target} written from {source}")


if __name__ == "__main__":
    main()
