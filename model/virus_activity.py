#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import rae_model as model

LANES = 10
BITS = 16


def toggled(values):
    words = np.asarray(values, dtype=np.int64) & 0xFFFF
    changes = words[1:] ^ words[:-1]
    return np.array([bin(int(word)).count("1") for word in changes]) / BITS


def main():
    parser = argparse.ArgumentParser(description="operand activity of the MAC lanes in the angular correlation")
    parser.add_argument("case", nargs="?", default="virus")
    parser.add_argument("--lanes", type=int, default=LANES)
    args = parser.parse_args()

    reference = model.signed32(model.read_hex(model.CASE_DIR / f"{args.case}.ref"))[:model.ANGLES]
    centre, shift = model.read_hex(model.CASE_DIR / f"{args.case}.cfg")
    image = model.read_image(model.CASE_DIR / f"{args.case}.img")
    profile = model.angular_profile(image, centre & 0xFFFF, centre >> 16 & 0xFFFF)
    profile_terms = model.normalize(profile, model.mean(profile, 8), shift & 31)
    reference_terms = model.normalize(reference, model.mean(reference, 8), shift & 31)

    # lane l of the group at lag k0 multiplies profile term k by reference term
    # k + k0 + l, for k = 0 to 255, as the correlation's schedule gives
    groups = range(0, model.ANGLES, args.lanes)
    profile_rate = toggled(profile_terms).mean()
    print(f"case {args.case}, {args.lanes} lanes, {len(groups)} lag groups of {model.ANGLES} terms")
    print(f"profile operand, every lane: {100 * profile_rate:.1f}% of bits per term")
    worst = 1.0
    for lane in range(args.lanes):
        rates = []
        for k0 in groups:
            lag = k0 + lane
            if lag >= model.ANGLES:
                continue
            rates.append(toggled(reference_terms[(np.arange(model.ANGLES) + lag) & 255]).mean())
        rate = float(np.mean(rates))
        worst = min(worst, rate)
        print(f"reference operand, lane {lane}: {100 * rate:.1f}% of bits per term")
    full = int((np.abs(profile_terms) >= 32767).sum())
    print(f"profile terms at full scale: {full} of {model.ANGLES}")
    sign = np.where(np.arange(model.ANGLES) % 2 == 0, 1, -1)
    alternating = int((profile_terms * sign > 0).sum())
    print(f"profile terms alternating in sign: {alternating} of {model.ANGLES}")
    valid = model.ANGLES / (model.ANGLES + args.lanes - 1)
    print(f"terms per cycle of a lag group: {100 * valid:.1f}%")
    if alternating != model.ANGLES:
        sys.exit(f"FAIL: the profile of {args.case} does not alternate at every angle")


if __name__ == "__main__":
    main()
