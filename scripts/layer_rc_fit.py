#!/usr/bin/env python3
"""Fit layer resistance and capacitance to a routed run's extraction.

make -f flow/flow.mk layer-rc runs this on the table that scripts/layer_rc.tcl
writes: one line per net with the global-route estimate's and the kit's
maximum extraction's wire resistance and capacitance, and the net's
global-route length on each layer. It fits, by least squares with no
negative value, the capacitance and resistance per micron of every routing
layer that carries enough of the wire, so that the estimate on the global
route gives the extracted figure, and writes the values as set_layer_rc
commands (flow/layer_rc.tcl). Layers with too little wire keep the
platform's values, scaled by the fit's overall ratio; the cuts keep the
kit's resistance per cut.

Usage: layer_rc_fit.py --run NAME TABLE OUTPUT
"""

import argparse
import re
import sys

import numpy as np

# Platform values (pF/um and kohm/um), read from the platform's setRC.tcl
LAYER_RC_RE = re.compile(
    r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)")
VIA_RC_RE = re.compile(r"^set_layer_rc -via (\S+) -resistance (\S+)")
WIRE_RC_RE = re.compile(r"^set_wire_rc .*")

# Kit resistance per cut (ohm), as flow/route_edit.tcl extracts with
CUT_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

# A layer is fitted when it carries at least this share of the wire
MIN_SHARE = 0.01
# Nets shorter than this (um of global route) are left out of the fit: their
# wire capacitance is mostly pin access, not layer length
MIN_LENGTH_UM = 50.0


def fail(message):
    print(f"FAIL layer_rc_fit {message}")
    sys.exit(1)


def read_platform(path):
    layers, vias, wire = {}, {}, []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = LAYER_RC_RE.match(line)
            if match:
                layers[match.group(1)] = (float(match.group(2)),
                                          float(match.group(3)))
                continue
            match = VIA_RC_RE.match(line)
            if match:
                vias[match.group(1)] = float(match.group(2))
                continue
            if WIRE_RC_RE.match(line):
                wire.append(line)
    if not layers or not wire:
        fail(f"no layer values or set_wire_rc in {path}")
    return layers, vias, wire


def read_table(path):
    stack = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("# stack:"):
                stack = []
                for token in line[len("# stack:"):].split():
                    name = token.split("(")[0]
                    stack.append((name, token.endswith("(routing)")))
                continue
            if not line:
                continue
            if stack is None:
                fail(f"{path}:{number}: a net line before the stack line")
            tokens = line.split(",")
            if len(tokens) != 6 + len(stack):
                fail(f"{path}:{number}: {len(tokens)} fields, expected "
                     f"{6 + len(stack)}")
            try:
                values = [float(token) for token in tokens[2:]]
            except ValueError:
                fail(f"{path}:{number}: a field is not a number")
            rows.append((tokens[0], tokens[1], values[:4], values[4:]))
    if stack is None or not rows:
        fail(f"{path} holds no stack line or no net")
    return stack, rows


def nonnegative_lstsq(matrix, target):
    """Least squares with every coefficient kept at zero or above."""
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = np.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            result = np.zeros(matrix.shape[1])
            result[active] = solution
            return result
        active.pop(int(np.argmin(solution)))
        if not active:
            return np.zeros(matrix.shape[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run the table is from")
    parser.add_argument("--platform", default=None,
                        help="platform setRC.tcl (default: $FLOW_HOME's)")
    parser.add_argument("table")
    parser.add_argument("output")
    args = parser.parse_args()

    import os
    platform = args.platform or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/setRC.tcl")
    layers, vias, wire_rc = read_platform(platform)
    stack, rows = read_table(args.table)

    routing = [i for i, (name, is_routing) in enumerate(stack) if is_routing]
    cuts = [i for i, (name, is_routing) in enumerate(stack)
            if not is_routing and name in CUT_OHMS]
    names = [stack[i][0] for i in routing]
    missing = [name for name in names if name not in layers]
    if missing:
        fail(f"platform gives no values for {missing}")

    lengths = np.array([[row[3][i] for i in routing] for row in rows])
    via_counts = np.array([[row[3][i] for i in cuts] for row in rows])
    grt_res = np.array([row[2][0] for row in rows])
    grt_cap = np.array([row[2][1] for row in rows])
    rcx_res = np.array([row[2][2] for row in rows])
    rcx_cap = np.array([row[2][3] for row in rows])

    total = lengths.sum(axis=1)
    keep = (total >= MIN_LENGTH_UM) & (rcx_cap > 0)
    if keep.sum() < 100:
        fail(f"only {int(keep.sum())} nets of {MIN_LENGTH_UM} um or more")
    share = lengths[keep].sum(axis=0) / lengths[keep].sum()
    fitted = [j for j in range(len(routing)) if share[j] >= MIN_SHARE]

    # Capacitance (SI farads per um) of the fitted layers
    cap = nonnegative_lstsq(lengths[keep][:, fitted], rcx_cap[keep])
    # Resistance (ohm per um): the cuts' share taken off at the kit's values
    cut_ohms = np.array([CUT_OHMS[stack[i][0]] for i in cuts])
    res_target = rcx_res[keep] - via_counts[keep] @ cut_ohms
    res = nonnegative_lstsq(lengths[keep][:, fitted], res_target)
    if (cap[:] <= 0).any() or (res[:] <= 0).any():
        fail("a fitted layer came out at zero; the table does not settle it")

    cap_ratio = np.dot(cap, [1e12 / layers[names[j]][0] for j in fitted]) / len(fitted)
    res_ratio = np.dot(res, [1e-3 / layers[names[j]][1] for j in fitted]) / len(fitted)
    values = {}
    for j, name in enumerate(names):
        platform_cap, platform_res = layers[name]
        if j in fitted:
            k = fitted.index(j)
            values[name] = (cap[k] * 1e12, res[k] * 1e-3, "fitted")
        else:
            values[name] = (platform_cap * cap_ratio, platform_res * res_ratio,
                            "platform value scaled by the mean ratio")

    # Figures of the fit: estimated over extracted wire capacitance, summed
    # over the nets of each length band, with the platform's values (the
    # estimate itself) and with the fitted ones (length by layer only)
    fit_all = lengths[:, fitted] @ cap
    bands = []
    for low, high in ((0, 50), (50, 200), (200, 1000), (1000, None)):
        band = (total >= low) & (rcx_cap > 0)
        if high is not None:
            band &= total < high
        if band.any():
            label = f"{low}-{high} um" if high is not None else f"{low} um and over"
            bands.append("%s (%d nets): %.3f / %.3f" % (
                label, int(band.sum()), grt_cap[band].sum() / rcx_cap[band].sum(),
                fit_all[band].sum() / rcx_cap[band].sum()))

    lines = [
        "# " + "=" * 76,
        "# layer_rc.tcl    Layer resistance and capacitance for the flow's estimates",
        "# " + "=" * 76,
        "#",
        "# Generated by scripts/layer_rc_fit.py (make -f flow/flow.mk layer-rc",
        f"# FLOW_VARIANT={args.run}); do not edit. Fitted to run {args.run}: for",
        f"# {int(keep.sum())} nets of {MIN_LENGTH_UM:.0f} um or more, the kit's maximum",
        "# extraction (OpenRCX, as sign-off extracts the slow corner) against",
        "# the net's global-route length per layer. Estimated over extracted",
        "# wire capacitance by net length, platform values / these values:",
    ] + [f"#   {band}" for band in bands] + [
        "# Units: pF/um and kohm/um; cuts at the kit's ohms per cut.",
        "",
    ]
    for name in names:
        value_cap, value_res, how = values[name]
        platform_cap, platform_res = layers[name]
        lines.append(f"# {name}: {how}; platform {platform_cap:.4e} pF/um, "
                     f"{platform_res:.4e} kohm/um")
        lines.append(f"set_layer_rc -layer {name} -capacitance {value_cap:.4e} "
                     f"-resistance {value_res:.4e}")
    lines.append("")
    for i in cuts:
        name = stack[i][0]
        lines.append(f"set_layer_rc -via {name} -resistance "
                     f"{CUT_OHMS[name] * 1e-3:.4e}")
    # Placement estimates take one value for every signal wire: the fitted
    # values averaged over the layers by the share of the signal wire that
    # each carries on the routed run. Clock wires keep the platform's
    # choice of met3, at its fitted values: the tree builder's buffering is
    # tuned with it, and the fitted clock mean (about eight times met3's
    # resistance) is written as a comment only.
    lines.append("")
    lines.append("# Placement estimates: the values above averaged by each layer's share")
    lines.append("# of the routed signal wire")
    for kind in ("signal", "clock"):
        rows_of_kind = np.array([row[1] == kind for row in rows]) & keep
        if rows_of_kind.sum() == 0:
            fail(f"no {kind} net of {MIN_LENGTH_UM} um or more")
        used = lengths[rows_of_kind].sum(axis=0)
        weights = used / used.sum()
        mean_cap = sum(weights[j] * values[names[j]][0] for j in range(len(names)))
        mean_res = sum(weights[j] * values[names[j]][1] for j in range(len(names)))
        shares = ", ".join(f"{names[j]} {100 * weights[j]:.0f}%"
                           for j in range(len(names)) if weights[j] >= 0.005)
        lines.append(f"# {kind}: {shares}")
        command = (f"set_wire_rc -{kind} -resistance {mean_res:.4e} "
                   f"-capacitance {mean_cap:.4e}")
        if kind == "signal":
            lines.append(command)
        else:
            lines.append(f"# fitted mean, not applied: {command}")
            lines.extend(line for line in wire_rc if " -clock " in line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"layer_rc_fit: {int(keep.sum())} nets; fitted {[names[j] for j in fitted]}")
    for name in names:
        print(f"  {name:6s} cap {values[name][0]:.4e} pF/um  res "
              f"{values[name][1]:.4e} kohm/um  ({values[name][2]})")
    print("  estimated / extracted wire capacitance, platform / fitted:")
    for band in bands:
        print(f"    {band}")

if __name__ == "__main__":
    main()
