#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to an extraction.

Reads a routed DEF (its NETS section) and the SPEF that the kit's OpenRCX deck
of one corner extracted from the same database, and fits, by least squares
over the signal nets, the capacitance and resistance per micron of each
routing layer and the resistance of each via, so that the global route's
parasitic estimate (estimate_parasitics -global_routing, which multiplies
each layer's length by the set_layer_rc values) reads what extraction reads.

Writes a Tcl file of set_layer_rc commands for that corner, marked as
generated, and a short report: the fitted values, the platform's values that
they replace, and the ratio of estimated to extracted net capacitance and
resistance before and after (median, 90th percentile).

Usage: fit_layer_rc.py DEF SPEF CORNER OUT.tcl REPORT.txt PLATFORM_SETRC.tcl
"""
import re
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4"]
# Via masters of the routed DEF by the cut that they carry (the generated vias of
# the platform's tech LEF are named after their lower and upper layers).
VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
CUTS = ["mcon", "via", "via2", "via3"]
DBU = 1000.0


def fail(msg):
    sys.stderr.write("fit_layer_rc: " + msg + "\n")
    sys.exit(1)


def read_def(path):
    """Per signal net: routed length per layer (um) and via count per cut."""
    nets = {}
    units = None
    with open(path) as f:
        in_nets = False
        name = None
        is_signal = True
        last = None
        for line in f:
            s = line.strip()
            if s.startswith("UNITS DISTANCE MICRONS"):
                units = float(s.split()[3])
            if not in_nets:
                if s.startswith("NETS "):
                    in_nets = True
                continue
            if s.startswith("END NETS"):
                break
            if s.startswith("- "):
                name = s.split()[1]
                nets[name] = {"len": dict.fromkeys(LAYERS, 0.0), "via": dict.fromkeys(CUTS, 0), "use": "SIGNAL"}
                last = None
            if name is None:
                continue
            m = re.search(r"\+ USE (\w+)", s)
            if m:
                nets[name]["use"] = m.group(1)
            m = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+(.*)", s)
            if not m:
                continue
            layer, rest = m.group(1), m.group(2)
            rest = re.sub(r"\+ SHAPE \w+", "", rest)
            rest = re.sub(r"TAPERRULE \w+|TAPER", "", rest)
            pts = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            coords = []
            for x, y in pts:
                if coords:
                    px, py = coords[-1]
                else:
                    px = py = None
                coords.append((px if x == "*" else float(x), py if y == "*" else float(y)))
            if layer in LAYERS:
                for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                    nets[name]["len"][layer] += (abs(x1 - x0) + abs(y1 - y0))
            tail = rest.split(")")[-1].strip().rstrip(";").strip()
            if tail and not tail.startswith("RECT") and not tail.startswith("VIRTUAL"):
                via = tail.split()[0]
                for key, cut in VIA_CUTS.items():
                    if via.startswith(key) and cut in CUTS:
                        nets[name]["via"][cut] += 1
                        break
    if units is None:
        fail("no UNITS DISTANCE MICRONS in " + path)
    for n in nets.values():
        for layer in LAYERS:
            n["len"][layer] /= units
    if not nets:
        fail("no NETS section read from " + path)
    return nets


def read_spef(path):
    """Per net: total capacitance (pF) and summed resistance (ohm)."""
    names = {}
    out = {}
    with open(path) as f:
        section = None
        net = None
        for line in f:
            s = line.strip()
            if not s:
                continue
            if s.startswith("*C_UNIT"):
                if s.split()[1:] != ["1", "PF"]:
                    fail("unexpected " + s)
            if s.startswith("*R_UNIT"):
                if s.split()[1:] != ["1", "OHM"]:
                    fail("unexpected " + s)
            if s.startswith("*NAME_MAP"):
                section = "map"
                continue
            if s.startswith("*D_NET"):
                _, key, cap = s.split()[:3]
                net = names.get(key, key)
                out[net] = {"cap": float(cap), "res": 0.0}
                section = None
                continue
            if s.startswith("*RES"):
                section = "res"
                continue
            if s.startswith("*CAP") or s.startswith("*CONN"):
                section = "other"
                continue
            if s.startswith("*END"):
                section = None
                net = None
                continue
            if section == "map" and s.startswith("*"):
                parts = s.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                continue
            if section == "res" and net is not None:
                out[net]["res"] += float(s.split()[3])
    if not out:
        fail("no D_NET read from " + path)
    return out


def platform_values(path):
    c, r, v = {}, {}, {}
    with open(path) as f:
        for line in f:
            m = re.match(r"\s*set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", line)
            if m:
                c[m.group(1)] = float(m.group(2))
                r[m.group(1)] = float(m.group(3))
            m = re.match(r"\s*set_layer_rc -via (\S+) -resistance (\S+)", line)
            if m:
                v[m.group(1)] = float(m.group(2))
    for layer in LAYERS:
        if layer not in c:
            fail("no platform value for " + layer)
    return c, r, v


def pct(a, q):
    return float(np.percentile(a, q))


def main():
    if len(sys.argv) != 7:
        fail(__doc__)
    def_path, spef_path, corner, out_path, report_path, setrc = sys.argv[1:]
    nets = read_def(def_path)
    spef = read_spef(spef_path)
    pc, pr, pv = platform_values(setrc)
    rows = []
    for name, n in nets.items():
        if n["use"] != "SIGNAL":
            continue
        key = name
        if key not in spef:
            continue
        total = sum(n["len"].values())
        if total < 20.0:
            continue
        rows.append((name, [n["len"][l] for l in LAYERS], [n["via"][c] for c in CUTS],
                     spef[key]["cap"], spef[key]["res"]))
    if len(rows) < 1000:
        fail("only %d nets matched between DEF and SPEF" % len(rows))
    L = np.array([r[1] for r in rows])
    V = np.array([r[2] for r in rows], dtype=float)
    C = np.array([r[3] for r in rows])
    R = np.array([r[4] for r in rows])
    # Relative least squares (each net weighted by its own size), so that short
    # and long nets count alike in the ratio that timing sees.
    wc = 1.0 / C
    cfit, *_ = np.linalg.lstsq(L * wc[:, None], C * wc, rcond=None)
    A = np.hstack([L, V])
    wr = 1.0 / np.maximum(R, 1e-3)
    rfit, *_ = np.linalg.lstsq(A * wr[:, None], R * wr, rcond=None)
    if np.any(cfit[1:] <= 0) or np.any(rfit[1:5] <= 0):
        fail("non-positive fit: c %s r %s" % (cfit, rfit))
    # li1 carries almost no routing here: keep the platform's value where the fit is not positive.
    c_layer = {l: (cfit[i] if cfit[i] > 0 else pc[l]) for i, l in enumerate(LAYERS)}
    r_layer = {l: (rfit[i] if rfit[i] > 0 else pr[l] * 1000.0) for i, l in enumerate(LAYERS)}
    r_via = {c: (rfit[5 + i] if rfit[5 + i] > 0 else pv[c] * 1000.0) for i, c in enumerate(CUTS)}

    def est(cmap, rmap, vmap):
        ce = L @ np.array([cmap[l] for l in LAYERS])
        re_ = L @ np.array([rmap[l] for l in LAYERS]) + V @ np.array([vmap[c] for c in CUTS])
        return ce / C, re_ / np.maximum(R, 1e-3)

    before = est(pc, {l: pr[l] * 1000.0 for l in LAYERS}, {c: pv[c] * 1000.0 for c in CUTS})
    # The least-squares fit leaves the median net a few percent off; scale each kind so that
    # the median net's estimate equals its extraction.
    cr, rr = est(c_layer, r_layer, r_via)
    cs, rs = 1.0 / float(np.median(cr)), 1.0 / float(np.median(rr))
    c_layer = {l: v * cs for l, v in c_layer.items()}
    r_layer = {l: v * rs for l, v in r_layer.items()}
    r_via = {c: v * rs for c, v in r_via.items()}
    after = est(c_layer, r_layer, r_via)

    with open(out_path, "w") as f:
        f.write("# Generated by flow/scripts/fit_layer_rc.py (make layer-rc); do not edit.\n")
        f.write("# Per-layer wire parasitics for the %s corner, fitted by least squares over %d signal\n" % (corner, len(rows)))
        f.write("# nets to the kit's OpenRCX extraction of the same routed database.\n")
        f.write("# Units as the platform's: pF/um and kohm/um, kohm a cut.\n")
        for l in LAYERS:
            f.write("set_layer_rc -corner %s -layer %s -capacitance %.5e -resistance %.5e\n"
                    % (corner, l, c_layer[l], r_layer[l] / 1000.0))
        for c in CUTS:
            f.write("set_layer_rc -corner %s -via %s -resistance %.5e\n" % (corner, c, r_via[c] / 1000.0))
    with open(report_path, "w") as f:
        f.write("fit_layer_rc: %s corner, %d signal nets of at least 20 um\n" % (corner, len(rows)))
        f.write("median scaling after the fit: capacitance %.4f, resistance %.4f\n" % (cs, rs))
        f.write("DEF %s\nSPEF %s\n" % (def_path, spef_path))
        f.write("%-6s %12s %12s %12s %12s\n" % ("layer", "C platform", "C fitted", "R platform", "R fitted"))
        for l in LAYERS:
            f.write("%-6s %12.4e %12.4e %12.4e %12.4e\n" % (l, pc[l], c_layer[l], pr[l], r_layer[l] / 1000.0))
        for c in CUTS:
            f.write("%-6s %12s %12s %12.4e %12.4e\n" % (c, "", "", pv[c], r_via[c] / 1000.0))
        for label, (cr, rr) in (("platform", before), ("fitted", after)):
            f.write("estimate/extraction %-8s cap median %.3f p10 %.3f p90 %.3f; res median %.3f p10 %.3f p90 %.3f\n"
                    % (label, pct(cr, 50), pct(cr, 10), pct(cr, 90), pct(rr, 50), pct(rr, 10), pct(rr, 90)))


if __name__ == "__main__":
    main()
