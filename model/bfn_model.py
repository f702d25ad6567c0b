#!/usr/bin/env python3
"""Bit-exact reference model of the bfn beamformer.

Frames are numpy arrays of 1,024 complex samples held as separate integer I and Q
arrays, sample n being element n mod 16 of sub-channel n / 16.
"""

import argparse
import sys

import numpy as np

ELEMENTS = 16
SUBCHANNELS = 64
PORTS = 8
FRAME_SAMPLES = ELEMENTS * SUBCHANNELS

# ID register: design code, then the major and minor release in one byte
DESIGN_CODE = 0x42464E
RELEASE = (1, 1)


def identifier(major=RELEASE[0], minor=RELEASE[1]):
    return DESIGN_CODE << 8 | major << 4 | minor

TWIDDLE_I = np.array([2047, 1892, 1448, 784, 0, -784, -1448, -1892], dtype=np.int64)
TWIDDLE_Q = np.array([0, -784, -1448, -1892, -2048, -1892, -1448, -784], dtype=np.int64)


def bitrev4(value):
    return int(f"{value:04b}"[::-1], 2)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    clipped = np.clip(value, -32768, 32767)
    return clipped, bool(np.any(clipped != value))


def twiddles(width):
    """Twiddle table of a given width; 2^(width-1) is unity and +1 is stored as 2^(width-1) - 1."""
    if width == 12:
        return TWIDDLE_I.copy(), TWIDDLE_Q.copy()
    unity = 1 << (width - 1)
    angle = -2.0 * np.pi * np.arange(8) / 16.0
    real = np.floor(unity * np.cos(angle) + 0.5).astype(np.int64)
    imag = np.floor(unity * np.sin(angle) + 0.5).astype(np.int64)
    return np.minimum(real, unity - 1), np.minimum(imag, unity - 1)


def weight_frame(sample_i, sample_q, weight_i, weight_q):
    """Weighting of one frame; weights are the 256-entry table of the active macro."""
    element = np.arange(FRAME_SAMPLES) % ELEMENTS
    subchannel = np.arange(FRAME_SAMPLES) // ELEMENTS
    index = ELEMENTS * (subchannel // 4) + element
    w_i = weight_i[index]
    w_q = weight_q[index]
    product_i = sample_i * w_i - sample_q * w_q
    product_q = sample_i * w_q + sample_q * w_i
    out_i, saturated_i = saturate16(round_shift(product_i, 15))
    out_q, saturated_q = saturate16(round_shift(product_q, 15))
    return out_i, out_q, saturated_i or saturated_q


def transform(word_i, word_q, scaling, width=12):
    """Radix-2 decimation in frequency over the last axis (16 positions), in place order.

    Returns the words after stage 3 (position p holds beam bitrev4(p)) and whether any
    butterfly result saturated.
    """
    table_i, table_q = twiddles(width)
    product_shift = width - 1
    word_i = np.array(word_i, dtype=np.int64)
    word_q = np.array(word_q, dtype=np.int64)
    saturated = False
    for stage in range(4):
        distance = 8 >> stage
        scale = (scaling >> stage) & 1
        for e in range(ELEMENTS):
            if e & distance:
                continue
            t = (e % distance) << stage
            a_i = word_i[..., e].copy()
            a_q = word_q[..., e].copy()
            b_i = word_i[..., e + distance].copy()
            b_q = word_q[..., e + distance].copy()

            # sum
            sum_i, flag_a = saturate16(round_shift(a_i + b_i, scale))
            sum_q, flag_b = saturate16(round_shift(a_q + b_q, scale))

            # difference times twiddle
            diff_i = a_i - b_i
            diff_q = a_q - b_q
            product_i = diff_i * table_i[t] - diff_q * table_q[t]
            product_q = diff_i * table_q[t] + diff_q * table_i[t]
            low_i, flag_c = saturate16(round_shift(product_i, product_shift + scale))
            low_q, flag_d = saturate16(round_shift(product_q, product_shift + scale))

            word_i[..., e] = sum_i
            word_q[..., e] = sum_q
            word_i[..., e + distance] = low_i
            word_q[..., e + distance] = low_q
            saturated = saturated or flag_a or flag_b or flag_c or flag_d
    return word_i, word_q, saturated


def level_beams(beam_i, beam_q, levels, port_map):
    """Level and map: returns (64, 8) port words' I and Q and whether any saturated."""
    positions = np.array([bitrev4(port_map[p]) for p in range(PORTS)])
    level = np.array([levels[port_map[p]] for p in range(PORTS)], dtype=np.int64)
    out_i, saturated_i = saturate16(round_shift(beam_i[:, positions] * level, 12))
    out_q, saturated_q = saturate16(round_shift(beam_q[:, positions] * level, 12))
    return out_i, out_q, saturated_i or saturated_q


def process_frame(sample_i, sample_q, weight_i, weight_q, scaling, port_map, levels):
    """One frame through weighting, transform, level and map.

    Returns port words (64 sub-channels x 8 ports, I in bits 15:0 and Q in bits 31:16)
    and the saturation flags (weight, transform, level).
    """
    weighted_i, weighted_q, weight_saturated = weight_frame(sample_i, sample_q, weight_i, weight_q)
    grid_i = weighted_i.reshape(SUBCHANNELS, ELEMENTS)
    grid_q = weighted_q.reshape(SUBCHANNELS, ELEMENTS)
    beam_i, beam_q, transform_saturated = transform(grid_i, grid_q, scaling)
    out_i, out_q, level_saturated = level_beams(beam_i, beam_q, levels, port_map)
    words = ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)
    return words, (weight_saturated, transform_saturated, level_saturated)


def pack_sample(sample_i, sample_q):
    return ((np.asarray(sample_q) & 0xFFF) << 12) | (np.asarray(sample_i) & 0xFFF)


def pack_weight(weight_i, weight_q):
    return ((np.asarray(weight_q) & 0xFFFF) << 16) | (np.asarray(weight_i) & 0xFFFF)


def pack_map(port_map):
    return sum((port_map[p] & 0xF) << (4 * p) for p in range(PORTS))


def transform_snr(width, scaling, vectors, sigma, generator):
    """SNR in dB of the fixed-point transform against a double-precision DFT of the same words."""
    word_i = np.clip(np.rint(generator.normal(0.0, sigma, (vectors, ELEMENTS))), -2048, 2047).astype(np.int64)
    word_q = np.clip(np.rint(generator.normal(0.0, sigma, (vectors, ELEMENTS))), -2048, 2047).astype(np.int64)
    out_i, out_q, saturated = transform(word_i, word_q, scaling, width)
    order = [bitrev4(p) for p in range(ELEMENTS)]
    fixed = np.empty((vectors, ELEMENTS), dtype=complex)
    fixed[:, order] = out_i + 1j * out_q
    gain = 2.0 ** -bin(scaling).count("1")
    exact = np.fft.fft(word_i + 1j * word_q, axis=1) * gain
    error = fixed - exact
    return 10.0 * np.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2)), saturated


def print_snr_table(vectors, seed):
    # complex Gaussian at -12 dB of the 12-bit full scale per component, so nothing saturates
    sigma = 512.0
    print(f"transform SNR against a double-precision DFT, {vectors} complex Gaussian vectors, sigma {sigma:g} per component")
    print()
    print("twiddle bits   SCALING 0x0   SCALING 0xF")
    for width in range(8, 17):
        row = []
        for scaling in (0x0, 0xF):
            generator = np.random.default_rng(seed)
            snr, saturated = transform_snr(width, scaling, vectors, sigma, generator)
            if saturated:
                raise RuntimeError("saturation in the SNR measurement")
            row.append(snr)
        marker = "  <- design" if width == 12 else ""
        print(f"{width:12d}   {row[0]:8.1f} dB   {row[1]:8.1f} dB{marker}")
    generator = np.random.default_rng(seed)
    analog = generator.normal(0.0, sigma, (vectors, 2))
    quantized = np.clip(np.rint(analog), -2048, 2047)
    input_snr = 10.0 * np.log10(np.sum(analog ** 2) / np.sum((quantized - analog) ** 2))
    print()
    print(f"12-bit input quantization at the same loading: {input_snr:.1f} dB")


def self_check():
    """The transform with 12-bit twiddles against a DFT, and the beam order after stage 3."""
    generator = np.random.default_rng(1)
    word_i = generator.integers(-1000, 1000, (256, ELEMENTS))
    word_q = generator.integers(-1000, 1000, (256, ELEMENTS))
    out_i, out_q, _ = transform(word_i, word_q, 0)
    exact = np.fft.fft(word_i + 1j * word_q, axis=1)
    for p in range(ELEMENTS):
        error = np.max(np.abs(out_i[:, p] + 1j * out_q[:, p] - exact[:, bitrev4(p)]))
        if error > 40:
            raise RuntimeError(f"position {p} does not hold beam {bitrev4(p)} (error {error:.1f})")
    print("model self-check passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snr", action="store_true", help="print the transform SNR against twiddle width")
    parser.add_argument("--vectors", type=int, default=1 << 16)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--self-check", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_check:
        self_check()
    if arguments.snr:
        print_snr_table(arguments.vectors, arguments.seed)
    if not (arguments.snr or arguments.self_check):
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
