#!/usr/bin/env python3
# ============================================================================
# rc_calibration.py  Fit of the wire estimates to sign-off extraction
# ============================================================================
"""Fits per-layer capacitance and resistance per um to an extracted SPEF.

Usage: rc_calibration.py ESTIMATE_DIR EXTRACTED_SPEF [CORNER_SPEF ...]
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Short nets are mostly pin access, which the global route does not show
MIN_LENGTH = 100


def read_spef(path):
    names, nets = {}, {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names["*" + match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]), 0.0, 0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "net"
            elif section == "conn" and net is not None and line[:2] in ("*I", "*P"):
                nets[net][2] += 1
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3])
                elif fields:
                    raise SystemExit(f"unparsed resistor line in {path}: {line.strip()}")
    if not nets:
        raise SystemExit(f"no nets in {path}")
    return nets


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    folder, extracted_path = sys.argv[1], sys.argv[2]
    extracted = read_spef(extracted_path)
    lengths = {layer: read_spef(f"{folder}/grt_{layer}.spef") for layer in LAYERS}
    steiner = read_spef(f"{folder}/placement.spef")

    # Sample: nets with a global route and an extracted wire
    sample = [net for net in extracted
              if all(net in lengths[layer] for layer in LAYERS) and extracted[net][0] > 0]
    clock = {net for net in sample if net not in steiner}
    signal = [net for net in sample if net in steiner and steiner[net][0] > 0]
    print(f"nets extracted {len(extracted)}, sampled {len(sample)} "
          f"({len(signal)} with a Steiner estimate, {len(clock)} clock nets without)")

    # Per-layer fit: extracted = sum over layers of unit value x length
    routed = np.array([[lengths[layer][net][0] for layer in LAYERS] for net in signal])
    pins = np.array([[extracted[net][2]] for net in signal], dtype=float)
    cap = np.array([extracted[net][0] for net in signal])
    res = np.array([extracted[net][1] for net in signal])
    total = routed.sum(axis=1)
    fitted = total > MIN_LENGTH
    used = [i for i, layer in enumerate(LAYERS) if routed[:, i].sum() > 0.001 * total.sum()]
    terms = np.hstack([routed[:, used], pins])
    cap_fit, *_ = np.linalg.lstsq(terms[fitted], cap[fitted], rcond=None)
    res_fit, *_ = np.linalg.lstsq(terms[fitted], res[fitted], rcond=None)
    print(f"per-layer fit on {fitted.sum()} nets over {MIN_LENGTH} um of global route")
    print(f"per pin: cap {cap_fit[-1]:.4e} pF, res {res_fit[-1]:.2f} ohm")
    print("layer    length_m  cap_pF_per_um  res_ohm_per_um")
    for index, layer_index in enumerate(used):
        print(f"{LAYERS[layer_index]:8s} {routed[:, layer_index].sum() / 1e6:8.3f}  "
              f"{cap_fit[index]:.4e}     {res_fit[index]:.4e}")
    predicted = terms @ cap_fit
    error = (predicted - cap) / cap
    long_nets = total > 200
    print(f"per-layer fit: cap error median {np.median(error):+.3f} on all nets, "
          f"{np.median(error[fitted]):+.3f} on the fitted ones, "
          f"{np.median(error[long_nets]):+.3f} over 200 um ({long_nets.sum()} nets); "
          f"total extracted over fitted {cap.sum() / predicted.sum():.3f}")

    # Placement fit: extracted = unit value x Steiner length
    length = np.array([steiner[net][0] for net in signal])
    for low, high in ((0, 50), (50, 200), (200, 500), (500, 1e9), (0, 1e9)):
        band = (length >= low) & (length < high)
        if not band.sum():
            raise SystemExit(f"no nets of Steiner length {low} to {high} um")
        print(f"placement, Steiner {low:4.0f} to {min(high, 99999):5.0f} um: {band.sum():6d} nets, "
              f"cap {cap[band].sum() / length[band].sum():.4e} pF/um, "
              f"res {res[band].sum() / length[band].sum():.4e} ohm/um")

    # Clock nets against the per-layer fit
    clock = sorted(clock)
    if not clock:
        raise SystemExit("no clock nets in the sample")
    routed = np.array([[lengths[layer][net][0] for layer in LAYERS] for net in clock])
    pins = np.array([[extracted[net][2]] for net in clock], dtype=float)
    predicted = np.hstack([routed[:, used], pins]) @ cap_fit
    measured = np.array([extracted[net][0] for net in clock])
    share = routed.sum(axis=0) / routed.sum()
    print(f"clock: {len(clock)} nets, extracted over fitted cap {measured.sum() / predicted.sum():.3f}, "
          "length share " + " ".join(f"{LAYERS[i]} {share[i]:.2f}" for i in range(len(LAYERS))))

    # Corner scaling against the extracted corner
    for path in sys.argv[3:]:
        corner = read_spef(path)
        common = [net for net in sample if net in corner]
        cap_ratio = sum(corner[net][0] for net in common) / sum(extracted[net][0] for net in common)
        res_ratio = sum(corner[net][1] for net in common) / sum(extracted[net][1] for net in common)
        print(f"{path.rsplit('/', 1)[-1]}: cap x{cap_ratio:.4f}, res x{res_ratio:.4f}")


if __name__ == "__main__":
    main()
