#!/usr/bin/env python3
"""Fixed header vectors of the parser run"""

import random
import sys

# Key ranges as (VNI, GID of key 0). The parser run loads 64 keys of each
# with RELOAD, so vectors beyond the 64th key of a range miss.
RANGE_V4 = (0x000000, 0x00000000000000000000FFFFC6336400)
RANGE_VXLAN_V4 = (0x0C0DE5, 0x00000000000000000000FFFFCB007100)
RANGE_VXLAN_V6 = (0x0C0DE5, 0x20010DB8000000000000000000010000)
RANGE_V6 = (0x000000, 0x20010DB8000000000000000000020000)

# Rows of the specification's byte offsets table, typed in apart from the
# testbench's own arithmetic: outer tag, outer IP, inner tag, inner IP, E, I,
# U, VNI, J, GID, P, steered
TUNNEL_ROWS = [
    (0, 4, 0, 4, 12, 14, 34, 46, 64, 80, 86, 1),
    (0, 4, 1, 4, 12, 14, 34, 46, 68, 84, 90, 1),
    (1, 4, 0, 4, 16, 18, 38, 50, 68, 84, 90, 1),
    (1, 4, 1, 4, 16, 18, 38, 50, 72, 88, 94, 1),
    (0, 6, 0, 4, 12, 14, 54, 66, 84, 100, 106, 1),
    (0, 6, 1, 4, 12, 14, 54, 66, 88, 104, 110, 1),
    (1, 6, 0, 4, 16, 18, 58, 70, 88, 104, 110, 1),
    (1, 6, 1, 4, 16, 18, 58, 70, 92, 108, 114, 1),
    (0, 4, 0, 6, 12, 14, 34, 46, 64, 88, 106, 1),
    (0, 4, 1, 6, 12, 14, 34, 46, 68, 92, 110, 1),
    (1, 4, 0, 6, 16, 18, 38, 50, 68, 92, 110, 1),
    (1, 4, 1, 6, 16, 18, 38, 50, 72, 96, 114, 1),
    (0, 6, 0, 6, 12, 14, 54, 66, 84, 108, 126, 1),
    (0, 6, 1, 6, 12, 14, 54, 66, 88, 112, 130, 0),
    (1, 6, 0, 6, 16, 18, 58, 70, 88, 112, 130, 0),
    (1, 6, 1, 6, 16, 18, 58, 70, 92, 116, 134, 0),
]

# outer tag, network, E, I, U, GID, form
PLAIN_ROWS = [
    (0, 4, 12, 14, 34, 30, 3),
    (1, 4, 16, 18, 38, 34, 3),
    (0, 6, 12, 14, 54, 38, 4),
    (1, 6, 16, 18, 58, 42, 4),
    (0, 1, 12, 14, None, 38, 5),
    (1, 1, 16, 18, None, 42, 5),
]


class Window:
    def __init__(self, rng):
        self.data = [rng.randrange(256) for _ in range(128)]

    def put(self, offset, values):
        for n, value in enumerate(values):
            if offset + n < 128:
                self.data[offset + n] = value

    def put16(self, offset, value):
        self.put(offset, [value >> 8, value & 0xFF])


def number_bytes(value, count):
    return [(value >> (8 * (count - 1 - n))) & 0xFF for n in range(count)]


def range_key(key_range, index):
    vni, gid = key_range
    low = (gid + index) & 0xFFFFFFFF
    return vni, (gid & ~0xFFFFFFFF) | low


def put_tag(window, tagged, ether):
    if tagged:
        window.put16(ether - 4, 0x8100)


def tunnel_vector(rng, row, index, fault=None):
    outer_tag, outer_ip, inner_tag, inner_ip, e, i, u, vni_at, j, gid_at, p, steered = row
    key_range = RANGE_VXLAN_V4 if inner_ip == 4 else RANGE_VXLAN_V6
    vni, gid = range_key(key_range, index)
    window = Window(rng)
    put_tag(window, outer_tag, e)
    window.put16(e, 0x0800 if outer_ip == 4 else 0x86DD)
    if outer_ip == 4:
        window.put(i, [0x46 if fault == "ihl" else 0x45])
        window.put(i + 9, [17])
    else:
        window.put(i, [0x60 | rng.randrange(16)])
        window.put(i + 6, [17])
    window.put16(u + 2, 4789)
    window.put(u + 8, [0x00 if fault == "flag" else 0x08])
    window.put(vni_at, number_bytes(vni, 3))
    if inner_tag:
        window.put16(j - 6, 0x8100)
    window.put16(j - 2, 0x0800 if inner_ip == 4 else 0x86DD)
    if inner_ip == 4:
        window.put(j, [0x45])
        window.put(j + 9, [17])
        window.put(gid_at, number_bytes(gid & 0xFFFFFFFF, 4))
    else:
        window.put(j, [0x60])
        window.put(j + 6, [17])
        window.put(gid_at, number_bytes(gid, 16))
    window.put16(p, 4790 if fault == "port" else 4791)
    form = (1 if inner_ip == 4 else 2) if steered and fault is None else 0
    return window, form, (vni << 128 | gid) if form else 0


def plain_vector(rng, row, index, fault=None):
    outer_tag, net, e, i, u, gid_at, form = row
    if net == 4:
        key_range = RANGE_V4
    else:
        key_range = RANGE_V4 if index % 2 else RANGE_V6
    vni, gid = range_key(key_range, index)
    window = Window(rng)
    put_tag(window, outer_tag, e)
    if net == 4:
        window.put16(e, 0x0800)
        window.put(i, [0x45 if fault != "ihl" else 0x4F])
        window.put(i + 9, [17 if fault != "protocol" else 6])
        window.put(gid_at, number_bytes(gid & 0xFFFFFFFF, 4))
    elif net == 6:
        window.put16(e, 0x86DD)
        # The version nibble is not among the checked fields.
        window.put(i, [0x40 if fault == "version" else 0x60])
        window.put(i + 6, [17 if fault != "protocol" else 0])
        window.put(gid_at, number_bytes(gid, 16))
    else:
        window.put16(e, 0x8915)
        window.put(gid_at, number_bytes(gid, 16))
    if u is not None:
        window.put16(u + 2, 4791 if fault != "port" else 4790)
    if fault == "qinq":
        window.put16(12, 0x88A8)
    if fault in ("ihl", "protocol", "port", "qinq"):
        form = 0
    return window, form, (vni << 128 | gid) if form else 0


def main():
    rng = random.Random(4791)
    vectors = []
    for number, row in enumerate(TUNNEL_ROWS):
        for index in (number, 40 + number, 70 + number):
            vectors.append(tunnel_vector(rng, row, index))
        vectors.append(tunnel_vector(rng, row, number, "port"))
        vectors.append(tunnel_vector(rng, row, number, "flag"))
        if row[1] == 4:
            vectors.append(tunnel_vector(rng, row, number, "ihl"))
    for number, row in enumerate(PLAIN_ROWS):
        for index in (number, 20 + number, 33 + number, 66 + number):
            vectors.append(plain_vector(rng, row, index))
        if row[1] != 1:
            vectors.append(plain_vector(rng, row, number, "protocol"))
            vectors.append(plain_vector(rng, row, number, "port"))
        if row[1] == 4:
            vectors.append(plain_vector(rng, row, number, "ihl"))
        if row[1] == 6:
            vectors.append(plain_vector(rng, row, number + 8, "version"))
        if row[0] == 1:
            vectors.append(plain_vector(rng, row, number, "qinq"))

    # one line per vector: the 128-byte window, the form byte and the key
    out = open(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/parser_vectors.hex", "w")
    out.write("// Generated by tests/cases/parser_vectors.py; do not edit by hand.\n")
    out.write("// header window, form, key {VNI, GID}\n")
    for window, form, key in vectors:
        out.write("".join(f"{b:02x}" for b in window.data) + f"{form:02x}" + f"{key:038x}\n")
    out.close()
    print(f"wrote {len(vectors)} vectors")


if __name__ == "__main__":
    main()
