# Constellations and parameter table entries

import numpy as np

from . import frame

# Ring structures are the model's own choice, in the style of DVB-S2 and
# DVB-S2X. Each ring is (points, q, relative radius), innermost first.
RING_STRUCTURES = {
    "QPSK": [(4, 2, 1.0)],
    "8PSK": [(8, 0, 1.0)],
    "16APSK": [(4, 2, 1.0), (12, 2, 2.85)],
    "32APSK": [(4, 2, 1.0), (12, 2, 2.84), (16, 0, 5.27)],
    "64APSK": [(4, 2, 1.0), (12, 2, 2.4), (20, 2, 4.3), (28, 2, 7.0)],
    "128APSK": [(16, 0, 1.0), (16, 2, 1.7), (16, 0, 2.3), (16, 2, 2.9),
                (16, 0, 3.5), (48, 2, 4.3)],
    "256APSK": [(32, 0, 1.0), (32, 2, 1.6), (32, 0, 2.2), (32, 2, 2.8),
                (32, 0, 3.4), (32, 2, 4.0), (32, 0, 4.6), (32, 2, 5.2)],
}

MODULATIONS = list(RING_STRUCTURES)

BITS_PER_SYMBOL = {
    "QPSK": 2, "8PSK": 3, "16APSK": 4, "32APSK": 5,
    "64APSK": 6, "128APSK": 7, "256APSK": 8,
}

# the slicer magnitude is the CORDIC gain over two times the amplitude
SLICER_SCALE = 0.82338


def unit_rings(modulation):
    """Rings scaled to unit average symbol energy: (points, q, radius)."""
    structure = RING_STRUCTURES[modulation]
    total = sum(points for points, _, _ in structure)
    energy = sum(points * radius**2 for points, _, radius in structure) / total
    return [(points, q, radius / np.sqrt(energy)) for points, q, radius in structure]


def points(modulation):
    """All points at unit average energy, listed ring by ring."""
    values = []
    for points_in_ring, q, radius in unit_rings(modulation):
        for k in range(points_in_ring):
            angle = 2 * np.pi * (k + q / 4) / points_in_ring
            values.append(radius * np.exp(1j * angle))
    return np.array(values)


def ring_of_point(modulation):
    rings = []
    for ring, (points_in_ring, _, _) in enumerate(unit_rings(modulation)):
        rings += [ring] * points_in_ring
    return np.array(rings)


def ring_fields(modulation, rms_radius):
    """Slicer ring fields for a given RMS radius in interpolator units.

    Each bound is the slicer magnitude halfway between two rings.
    """
    rings = unit_rings(modulation)
    fields = []
    for index, (points_in_ring, q, radius) in enumerate(rings):
        amplitude = radius * rms_radius
        if index + 1 < len(rings):
            outer = rings[index + 1][2] * rms_radius
            bound = int(round(SLICER_SCALE * (amplitude + outer) / 2))
        else:
            bound = 1023
        fields.append((min(int(round(amplitude)), 1023), min(bound, 1023),
                       points_in_ring, q))
    return fields


def header_ring(header_radius):
    return [(header_radius, 1023, 4, 2)]


# Table packing

def pack_ring(radius, bound, points_in_ring, q):
    if not (0 <= radius < 1024 and 0 <= bound < 1024 and 1 <= points_in_ring <= 64
            and 0 <= q < 4):
        raise ValueError("ring field out of range")
    return radius | (bound << 10) | ((points_in_ring - 1) << 20) | (q << 26)


def unpack_ring(field):
    return (field & 0x3FF, (field >> 10) & 0x3FF, ((field >> 20) & 0x3F) + 1,
            (field >> 26) & 0x3)


def pack_entry(rings, slots, pilots):
    """Table 0 and table 1 words (128 bits each) of one PLS code."""
    if not 1 <= len(rings) <= 8 or not 0 <= slots <= frame.MAX_SLOTS:
        raise ValueError("entry out of range")
    padded = list(rings) + [(0, 0, 1, 0)] * (8 - len(rings))
    words = [pack_ring(*ring) for ring in padded]
    table0 = 0
    table1 = 0
    for index in range(4):
        table0 |= words[index] << (28 * index)
        table1 |= words[index + 4] << (28 * index)
    table0 |= (len(rings) - 1) << 112
    table0 |= slots << 115
    table0 |= int(bool(pilots)) << 125
    return table0, table1


def unpack_entry(table0, table1):
    count = ((table0 >> 112) & 0x7) + 1
    fields = [(table0 >> (28 * index)) & 0xFFFFFFF for index in range(4)]
    fields += [(table1 >> (28 * index)) & 0xFFFFFFF for index in range(4)]
    return {
        "rings": [unpack_ring(field) for field in fields[:count]],
        "slots": (table0 >> 115) & 0x3FF,
        "pilots": bool((table0 >> 125) & 1),
    }


def params_word(table0, table1):
    """The 256-bit slicer parameter set, table 1 above table 0."""
    return table0 | (table1 << 128)


# Example code table

def example_format(code):
    """Modulation, data slots and pilot flag that the model gives a code.

    Bits 7:5 select the modulation (7 repeats QPSK), bit 2 a short frame and
    bit 1 the pilots. Real systems load their own table.
    """
    modulation = MODULATIONS[min((code >> 5) & 7, 6) if (code >> 5) != 7 else 0]
    symbols = 64800 // BITS_PER_SYMBOL[modulation]
    if code & 4:
        symbols //= 4
    slots = -(-symbols // frame.SLOT_LENGTH)
    return modulation, slots, bool(code & 2)


def example_entry(code, rms_radius):
    modulation, slots, pilots = example_format(code)
    return pack_entry(ring_fields(modulation, rms_radius), slots, pilots)
