import argparse
import sys


def read_vcd(path):
    scale_ps = {"ps": 1, "ns": 1000, "us": 1000000, "fs": 0.001}
    names = {}
    scope = []
    changes = []
    time_ps = 0.0
    unit_ps = 1.0
    in_timescale = False
    timescale_text = ""
    in_header = True

    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue

            if in_header:
                if in_timescale:
                    if tokens[0] == "$end":
                        in_timescale = False
                    else:
                        timescale_text += " ".join(token for token in tokens if token != "$end")
                        in_timescale = "$end" not in tokens
                    continue
                if tokens[0] == "$timescale":
                    rest = [token for token in tokens[1:] if token != "$end"]
                    timescale_text = " ".join(rest)
                    in_timescale = "$end" not in tokens
                elif tokens[0] == "$scope":
                    scope.append(tokens[2])
                elif tokens[0] == "$upscope":
                    scope.pop()
                elif tokens[0] == "$var":
                    identifier, reference = tokens[3], tokens[4]
                    if reference == "gated_clk":
                        names.setdefault(identifier, ".".join(scope))
                elif tokens[0] == "$enddefinitions":
                    in_header = False
                    text = timescale_text.replace(" ", "")
                    digits = "".join(character for character in text if character.isdigit())
                    unit = text[len(digits):]
                    if not digits or unit not in scale_ps:
                        raise ValueError(f"unreadable timescale '{timescale_text}'")
                    unit_ps = int(digits) * scale_ps[unit]
                continue

            word = tokens[0]
            if word.startswith("#"):
                time_ps = int(word[1:]) * unit_ps
            elif word == "$dumpoff":
                break
            elif word[0] in "01xzXZ" and word[1:] in names:
                changes.append((time_ps, word[1:], word[0].lower()))

    return names, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    arguments = parser.parse_args()

    try:
        names, changes = read_vcd(arguments.vcd)
    except (OSError, ValueError, IndexError) as error:
        print(f"XCHECK FAIL gated clocks: cannot read {arguments.vcd}: {error}")
        return 1
    if not names:
        print(f"XCHECK FAIL gated clocks: no gated_clk in {arguments.vcd}")
        return 1

    start_ps = arguments.from_ns * 1000
    end_ps = arguments.to_ns * 1000
    value = {identifier: "x" for identifier in names}
    unknown = set()
    checked_start = False

    for time_ps, identifier, new_value in changes:
        if time_ps >= end_ps:
            break
        if not checked_start and time_ps >= start_ps:
            unknown.update(key for key, level in value.items() if level in "xz")
            checked_start = True
        value[identifier] = new_value
        if time_ps >= start_ps and new_value in "xz":
            unknown.add(identifier)
    if not checked_start:
        unknown.update(key for key, level in value.items() if level in "xz")

    for identifier in sorted(unknown, key=lambda key: names[key]):
        print(f"unknown gated clock {names[identifier]} in reset")
    if unknown:
        print(f"XCHECK FAIL {len(unknown)} of {len(names)} gated clocks unknown during reset")
        return 1
    print(f"XCHECK PASS {len(names)} gated clocks known from {arguments.from_ns} ns to {arguments.to_ns} ns of reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
