#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", help="pin whose group or timing groups are removed")
    parser.add_argument("--remove", choices=("pin", "timing"))
    parser.add_argument("--later-setup", type=float, help="ps added to the pin's setup arcs")
    parser.add_argument("--truncate", action="store_true", help="cut the file in half")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.liberty).read_text()
    if args.truncate:
        patched = text[: len(text) // 2]
    else:
        found = re.search(r'\n\s*pin\("?%s"?\)\s*\{' % re.escape(args.pin), text)
        if not found:
            print(f"liberty edit: no pin {args.pin} in {args.liberty}")
            return 1
        end = group_end(text, found.start())
        if args.later_setup is not None:
            body = text[found.start():end]

            def later(timing):
                group = timing.group(0)
                if "setup_rising" not in group:
                    return group
                return re.sub(r'values\("([^)]*)"\)', lambda values: 'values("' + re.sub(
                    r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + args.later_setup:.2f}",
                    values.group(1)) + '")', group)

            patched_body = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", later, body)
            if patched_body == body:
                print(f"liberty edit: pin {args.pin} has no setup arc")
                return 1
            patched = text[: found.start()] + patched_body + text[end:]
        elif args.remove == "pin":
            patched = text[: found.start()] + text[end:]
        else:
            body = text[found.start():end]
            kept = []
            position = 0
            for timing in re.finditer(r"\n\s*timing\(\)\s*\{", body):
                if timing.start() < position:
                    continue
                kept.append(body[position:timing.start()])
                position = group_end(body, timing.start())
            kept.append(body[position:])
            if position == 0:
                print(f"liberty edit: pin {args.pin} has no timing group")
                return 1
            patched = text[: found.start()] + "".join(kept) + text[end:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(patched)
    print(f"liberty edit: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
