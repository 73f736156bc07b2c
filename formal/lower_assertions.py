#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

HEAD = re.compile(r"assert\s+property\s*\(\s*@\(posedge\s+clk\)\s*disable\s+iff\s*\(\s*!\s*rst_n\s*\)")
TEMPORAL = re.compile(r"\|=>|##|\[\*|\[=|\[->|\beventually\b|\buntil\b|\bnexttime\b|\$past|\$rose|\$fell|\$stable")


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def split_implication(body):
    depth = 0
    for index in range(len(body) - 2):
        char = body[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and body.startswith("|->", index):
            return body[:index], body[index + 3:]
    return None, body


def lower(text, name):
    out = []
    position = 0
    found = []
    for match in re.finditer(r"\bassert\s+property\b", text):
        start = match.start()
        if start < position:
            continue
        line = text.count("\n", 0, start) + 1
        head = HEAD.match(text, start)
        open_index = text.index("(", match.end())
        close_index = closing_paren(text, open_index)
        if head is None or close_index < 0 or not text[close_index + 1:].lstrip().startswith(";"):
            sys.exit(f"lower_assertions: FAIL ({name}:{line}: not of the form @(posedge clk) disable iff (!rst_n) A |-> B)")
        end = text.index(";", close_index) + 1
        body = " ".join(text[head.end():close_index].split())
        if TEMPORAL.search(body):
            sys.exit(f"lower_assertions: FAIL ({name}:{line}: temporal operator in {body})")
        antecedent, consequent = split_implication(body)
        if antecedent is not None and "|->" in consequent:
            sys.exit(f"lower_assertions: FAIL ({name}:{line}: nested implication)")
        condition = consequent if antecedent is None else f"!({antecedent.strip()}) || ({consequent.strip()})"
        label = f"{pathlib.Path(name).stem}_{line}"
        newlines = text.count("\n", start, end)
        out.append(text[position:start])
        out.append(f"always @* if (rst_n) {label}: assert ({condition});" + "\n" * newlines)
        found.append((label, body))
        position = end
    out.append(text[position:])
    return "".join(out), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--list", required=True)
    options = parser.parse_args()
    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    listing = []
    for file in options.files:
        path = pathlib.Path(file)
        text, found = lower(path.read_text(), path.name)
        (output / path.name).write_text(text)
        listing.extend(found)
    with open(options.list, "w") as handle:
        for label, body in listing:
            handle.write(f"{label} {body}\n")
    print(f"lower_assertions: {len(listing)} assertions in {len(options.files)} files")


if __name__ == "__main__":
    main()
