"""Stage 3 of the RTL's E8 quantizer, the coset choice and parity fix, with one fault switched on at a time.

The RTL compares |e0| summed over the coordinates with parity fix costs taken from thermometer codes of each
|e|, and picks the coordinate to fix from the same codes. A fault is one of:

    ("threshold", coset, i, j, flipped)   bit j of coordinate i's thermometer compares with `flipped`
    ("gap", coset, bit, value)             bit of the largest-error code stuck, where the fix cost is formed
    ("worst", coset, bit, value)           the same, where the coordinate to fix is found
    ("parity", coset)                      the coset's parity inverted
"""

import fbc_model as fbc


def error_magnitude(e):
    return (-e) & 15 if e & 8 else e


def prepare(y):
    """Error magnitudes, thermometer codes, largest-error codes and parities of both cosets."""
    magnitudes = ([error_magnitude(v & 15) for v in y], [error_magnitude((v & 7) | (0 if v & 8 else 8)) for v in y])
    codes = [[(1 << m) - 1 for m in magnitudes[coset]] for coset in (0, 1)]
    largest = [0, 0]
    odd = [0, 0]
    for coset in (0, 1):
        for code in codes[coset]:
            largest[coset] |= code
    for v in y:
        odd[0] ^= ((v >> 4) ^ (v >> 3)) & 1
        odd[1] ^= (v >> 4) & 1
    return magnitudes, codes, largest, odd


def stuck(code, kind, coset, fault):
    if fault and fault[0] == kind and fault[1] == coset:
        bit, value = fault[2], fault[3]
        code = code | (1 << bit) if value else code & ~(1 << bit)
    return code


def outcome(state, fault=None):
    """(coset, coordinate that the parity fix moves or None) under the fault."""
    magnitudes, codes, largest, odd = state
    if fault and fault[0] == "threshold":
        coset, i, j, flipped = fault[1:]
        code = codes[coset][i] & ~(1 << j)
        if magnitudes[coset][i] > flipped:
            code |= 1 << j
        codes = [list(codes[0]), list(codes[1])]
        codes[coset][i] = code
        largest = list(largest)
        largest[coset] = 0
        for other in codes[coset]:
            largest[coset] |= other
    if fault and fault[0] == "parity":
        odd = list(odd)
        odd[fault[1]] ^= 1

    gap = [8 - bin(stuck(largest[coset], "gap", coset, fault)).count("1") for coset in (0, 1)]
    balance = sum(magnitudes[0])
    if odd[0]:
        balance += 2 * gap[0]
    if odd[1]:
        balance -= 2 * gap[1]
    balance = (balance + 128) % 256 - 128
    coset = 1 if balance > 32 else 0

    fix = None
    if odd[coset]:
        target = stuck(largest[coset], "worst", coset, fault)
        for i in range(8):
            if codes[coset][i] & target == target:
                fix = i
                break
    return coset, fix


def point(y, coset, fix):
    n = []
    for i, v in enumerate(y):
        step = 0 if coset else (v >> 3) & 1
        if i == fix:
            error = (v & 7) | (0 if v & 8 else 8) if coset else v & 15
            step += -1 if error & 8 else 1
        n.append((v >> 4) + step)
    return n


def fault_list():
    faults = []
    for coset in (0, 1):
        for i in range(8):
            for j in range(8):
                faults += [("threshold", coset, i, j, j ^ (1 << b)) for b in range(3)]
        for bit in range(8):
            for value in (0, 1):
                faults += [("gap", coset, bit, value), ("worst", coset, bit, value)]
        faults.append(("parity", coset))
    return faults


def effective_faults(y, faults):
    """The faults of the list that change an intermediate value of the comparison for y."""
    magnitudes, _, largest, odd = prepare(y)
    found = []
    for fault in faults:
        kind, coset = fault[0], fault[1]
        if kind == "threshold":
            magnitude = magnitudes[coset][fault[2]]
            if (magnitude > fault[3]) != (magnitude > fault[4]):
                found.append(fault)
        elif kind in ("gap", "worst"):
            if odd[coset] and (largest[coset] >> fault[2] & 1) != fault[3]:
                found.append(fault)
        else:
            found.append(fault)
    return found
