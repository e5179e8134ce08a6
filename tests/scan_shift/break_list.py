"""Chain list copy with members swapped or renamed."""

import sys


def main():
    case_file, chain_file, list_out = sys.argv[1:]
    chain = None
    edits = []
    with open(case_file) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 2:
                chain = int(words[1])
            elif words[0] == "swap" and len(words) == 3:
                edits.append(("swap", int(words[1]), int(words[2])))
            elif words[0] == "rename" and len(words) == 3:
                edits.append(("rename", int(words[1]), words[2]))
            else:
                sys.exit(f"break_list: cannot read \"{line.strip()}\" in {case_file}")
    if chain is None or not edits:
        sys.exit(f"break_list: {case_file} names no chain or no edit")

    # Find the chain's members by line
    with open(chain_file) as lines:
        text = lines.read().splitlines()
    header = next((number for number, line in enumerate(text) if line.split()[:2] == ["chain", str(chain)]), None)
    if header is None:
        sys.exit(f"break_list: no chain {chain} in {chain_file}")
    count = int(text[header].split()[3])

    def line_of(position):
        if not 0 <= position < count:
            sys.exit(f"break_list: chain {chain} has no position {position}")
        return header + 1 + position

    # Apply the edits in order
    for kind, position, argument in edits:
        first = line_of(position)
        if kind == "swap":
            second = line_of(argument)
            text[first], text[second] = text[second], text[first]
            print(f"break_list: chain {chain} positions {position} and {argument} swapped "
                  f"({text[second]} and {text[first]})")
        else:
            print(f"break_list: chain {chain} position {position} renamed from {text[first]} to {argument}")
            text[first] = argument
    with open(list_out, "w") as output:
        output.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
