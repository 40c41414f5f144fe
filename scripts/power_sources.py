# ==========================================================================
# power_sources.py  feed points of the top's M8 straps
# ==========================================================================

# Prints the [power] sources of signoff/bressay_ste.toml. The top's M8
# straps run east to west, VDD and VSS in pairs every 10.8 um. Every other
# pair, 21.6 um apart as before the straps were doubled, is fed every
# 43.2 um along its length, as from a bump array above. The pairs between
# are fed only through M7.

WIDTH = 404.190
STRAP_PITCH = 21.6
FEED_PITCH = 43.2
FIRST_VDD = 6.54
FIRST_VSS = 4.54
STRAPS = {"VDD": 11, "VSS": 11}


def points(first_y, count, offset):
    found = []
    for strap in range(count):
        y = round(first_y + strap * STRAP_PITCH, 3)
        x = offset
        while x < WIDTH - 1.0:
            found.append(f'["M8", {x:.1f}, {y:.2f}]')
            x += FEED_PITCH
    return found


for net, first, offset in (("VDD", FIRST_VDD, 10.8), ("VSS", FIRST_VSS, 32.4)):
    items = points(first, STRAPS[net], offset)
    print(f"sources.{net} = [")
    for start in range(0, len(items), 4):
        print("    " + ", ".join(items[start:start + 4]) + ",")
    print("]")
