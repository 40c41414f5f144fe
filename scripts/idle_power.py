#!/usr/bin/env python3
# ==========================================================================
# idle_power.py  cut a value change dump to its window
# ==========================================================================
"""Usage: idle_power.py DUMP WINDOW START_NS END_NS

OpenSTA takes the last time stamp of a dump as its length, so the window
is written from time 0, with the values at its start as initial values
and a closing time stamp at its end.
"""

import sys

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def main():
    source, target, start_ns, end_ns = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    header = []
    state = {}
    with open(source) as dump, open(target, "w") as window:

        # Header. The bench's own event and real variables carry no net's
        # activity, and OpenSTA's reader stops on their values (stoll), so
        # they are left out of the window.
        tokens = []
        skipped = set()
        for line in dump:
            words = line.split()
            if len(words) >= 4 and words[0] == "$var" and words[1] in ("event", "real"):
                skipped.add(words[3])
                continue
            header.append(line)
            tokens.extend(words)
            if "$enddefinitions" in line:
                break
        if "$timescale" not in tokens:
            sys.exit(f"{source}: no $timescale")
        scale = tokens[tokens.index("$timescale") + 1]
        digits = scale.rstrip("abcdefghijklmnopqrstuvwxyz")
        unit_ns = float(digits or 1) * UNITS[scale[len(digits):] or tokens[tokens.index("$timescale") + 2]]
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        window.writelines(header)

        # Values before the window
        time = 0
        line = ""
        for line in dump:
            if line.startswith("#"):
                time = int(line[1:])
                if time >= start:
                    break
            elif line[0] in "br":
                value, code = line.split()
                if code not in skipped:
                    state[code] = value
            elif line.strip() and line[0] != "$":
                if line[1:].strip() not in skipped:
                    state[line[1:].strip()] = line[0]
        if time < start:
            sys.exit(f"{source}: the dump ends at {time} before the window starts at {start}")
        window.write("$dumpvars\n")
        for code, value in state.items():
            window.write(f"{value} {code}\n" if len(value) > 1 else f"{value}{code}\n")
        window.write("$end\n")

        # Changes in the window
        changes = 0
        if time < end:
            window.write(f"#{time - start}\n")
            for line in dump:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time >= end:
                        break
                    window.write(f"#{time - start}\n")
                elif line.strip() and line[0] != "$":
                    code = line.split()[-1] if line[0] in "br" else line[1:].strip()
                    if code not in skipped:
                        window.write(line)
                        changes += 1
                else:
                    window.write(line)
        if time < end:
            sys.exit(f"{source}: the dump ends at {time} before the window ends at {end}")
        window.write(f"#{end - start}\n")
    print(f"window {start}..{end} of {source}: {len(state)} signals, {changes} changes, "
          f"{len(skipped)} event or real variables left out")


if __name__ == "__main__":
    main()
