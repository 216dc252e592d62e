#!/usr/bin/env python3
# ============================================================================
# approved_cells.py  Approved and don't-use cell lists from Liberty
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(words):
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] not in (";", "}"):
                end += 1
            value = " ".join(unquote(item) for item in words[position + 2:end])
            stack[-1].attributes[word] = value
            position = end + 1 if end < len(words) and words[end] == ";" else end
            continue
        if following == "(":
            end = words.index(")", position)
            args = [unquote(item) for item in words[position + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, args)
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        raise SyntaxError(f"unexpected Liberty token '{word}' near token {position}")
    if len(stack) != 1:
        raise SyntaxError("unbalanced braces in Liberty")
    return root


def drive(name):
    found = re.search(r"_(\d+)$", name)
    return int(found.group(1)) if found else None


def classify(cell):
    name = cell.args[0]
    pins = cell.children("pin")
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    strength = drive(name)
    is_flop = bool(cell.children("ff"))
    is_latch = bool(cell.children("latch"))
    is_clock_gate = "clock_gating_integrated_cell" in cell.attributes
    footprint = cell.attributes.get("cell_footprint", "")

    # The kit files its delay gates under their own footprint, apart from
    # the plain buffers, so that a resizer never swaps one for the other.
    identity = (len(inputs) == 1 and len(outputs) == 1
                and outputs[0].attributes.get("function", "").strip() == inputs[0].args[0])
    if identity and footprint.startswith("dly"):
        return "delay cell"

    if is_flop:
        return "drive-1 flip-flop" if strength == 1 else None
    if is_latch and not is_clock_gate:
        return "stand-alone latch"

    if len(inputs) >= 4:
        return f"{len(inputs)}-input gate"
    if len(inputs) >= 3 and strength == 1:
        return "drive-1 gate of 3 inputs"
    return None


def main():
    parser = argparse.ArgumentParser(description="Derive the approved cell list from a Liberty file.")
    parser.add_argument("liberty", type=Path)
    parser.add_argument("--out", type=Path, required=True, help="folder for approved_cells.txt and dont_use_cells.txt")
    options = parser.parse_args()

    root = parse(tokens(options.liberty.read_text()))
    libraries = root.children("library")
    if len(libraries) != 1:
        sys.exit(f"error: {options.liberty} holds {len(libraries)} library groups, expected 1")
    cells = libraries[0].children("cell")
    if not cells:
        sys.exit(f"error: no cells in {options.liberty}")

    approved = []
    removed = []
    for cell in sorted(cells, key=lambda group: group.args[0]):
        reason = classify(cell)
        if reason:
            removed.append((cell.args[0], reason))
        else:
            approved.append(cell.args[0])

    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "approved_cells.txt").write_text("".join(f"{name}\n" for name in approved))
    (options.out / "dont_use_cells.txt").write_text("".join(f"{name}\n" for name, _ in removed))

    width = max(len(name) for name, _ in removed)
    for name, reason in removed:
        print(f"removed   {name:<{width}}  {reason}")
    print(f"approved  {len(approved)} cells, removed {len(removed)} of {len(cells)}")


if __name__ == "__main__":
    main()
