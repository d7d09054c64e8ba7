# ==========================================================================
# scale_spef.py : corner copy of a nominal SPEF
# ==========================================================================
"""Write a copy of a SPEF with every resistance and capacitance scaled.

Usage: scale_spef.py NOMINAL CORNER_SPEF RES_FACTOR CAP_FACTOR
"""

import sys


def scale(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    source, target, res_factor, cap_factor = sys.argv[1:5]
    res_factor = float(res_factor)
    cap_factor = float(cap_factor)
    section = None
    nets = 0
    with open(source) as text, open(target, "w") as out:
        for line in text:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            head = fields[0]
            if head.startswith("*") and not head[1:].isdigit():
                section = head
                if head == "*D_NET" and len(fields) == 3:
                    nets += 1
                    line = f"*D_NET {fields[1]} {scale(fields[2], cap_factor)}\n"
                out.write(line)
                continue
            if section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = scale(fields[-1], cap_factor)
                line = " ".join(fields) + "\n"
            elif section == "*RES" and len(fields) == 4:
                fields[-1] = scale(fields[-1], res_factor)
                line = " ".join(fields) + "\n"
            out.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no *D_NET in {source}")
    print(f"scale_spef: {nets} nets, resistance x{res_factor}, capacitance x{cap_factor}")


if __name__ == "__main__":
    main()
