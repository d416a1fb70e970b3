#!/usr/bin/env python3
"""Bad case for the physical check"""

# Two rows of 1,000 sites with decap in under 1% of the empty sites, one
# spare group at the west end and a flop 425 um east of it. The check must
# report both misses and fail.

import sys

SITE = 0.48
ROW_HEIGHT = 3.78
SITES = 1000


def main():
    components = []

    def place(name, master, x, y, orient="N"):
        components.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")

    # Fill the first row from the west
    x = 0.0
    for index in range(10):
        place(f"logic_{index}", "sg13g2_nand2_1", x, 0)
        x += 1.92
    place("spare_00_tie", "sg13g2_tielo", x, 0)
    x += 1.92
    place("spare_00_0", "sg13g2_nand2_1", x, 0)
    x += 1.92
    place("spare_00_1", "sg13g2_inv_1", x, 0)
    x += 1.44
    place("near_flop", "sg13g2_sdfrbpq_1", x, 0)
    x += 16.8
    place("decap_0", "sg13g2_decap_4", x, 0)
    x += 1.92
    for index in range(40):
        place(f"fill_{index}", "sg13g2_fill_2", x, 0)
        x += 0.96

    # Put one flop far from the group
    place("far_flop", "sg13g2_sdfrbpq_1", 440.0, ROW_HEIGHT, "FS")

    width = round(SITE * SITES * 1000)
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN physical_bad ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {width} {round(2 * ROW_HEIGHT * 1000)} ) ;",
        f"ROW ROW_0 CoreSite 0 0 N DO {SITES} BY 1 STEP 480 0 ;",
        f"ROW ROW_1 CoreSite 0 {round(ROW_HEIGHT * 1000)} FS DO {SITES} BY 1 STEP 480 0 ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "END DESIGN",
    ]
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"physical bad case: {len(components)} instances in {sys.argv[1]}")


if __name__ == "__main__":
    main()
