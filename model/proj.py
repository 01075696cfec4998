#!/usr/bin/env python3
"""Projection evaluator model: bit-exact fixed point and a double reference.

eval_node(cfg, u, v) is the evaluator's result, bit for bit, as signed 16.8
integers (POS_INVALID for both axes beyond THETA_MAX). eval_exact(cfg, u, v)
is the same mapping in doubles, in source pixels, or None beyond THETA_MAX.
cfg is a dict with the field names of gdc_pkg::cfg_t holding the register
values as stored, signed fields as signed ints.

Run as a script, it prints the error against the double reference over the
workload view and a set of random views, and exits 1 when a bound is broken.
"""

import math
import random
import sys

POS_INVALID = -(1 << 23)

# Word formats
RAY_FRAC = 10            # rotated ray, rho, r' and the CORDIC x and y words
RAY_MAX = (1 << 25) - 1  # saturation of x', y', z' (32768 output pixels)
ANGLE_FRAC = 22          # every angle, radians
ITERATIONS = 16          # per CORDIC
H_FRAC = 16              # Horner accumulator
H_MAX = (1 << 27) - 1
POS_MAX = (1 << 23) - 1

# Constants (round half up of the real value)
ATAN = [math.floor(math.atan(2.0 ** -i) * (1 << ANGLE_FRAC) + 0.5)
        for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
INV_GAIN = math.floor((1 << 24) / GAIN + 0.5)      # Q0.24
HALF_PI = math.floor(math.pi / 2 * (1 << ANGLE_FRAC) + 0.5)

CFG_FIELDS = (
    "out_width", "out_height", "src_width", "src_height",
    "r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
    "cu", "cv", "focal", "k1", "k3", "k5", "k7", "k9",
    "src_cx", "src_cy", "scale", "theta_max", "thresh",
    "border_y", "border_u", "border_v",
)


def round_shift(value, shift):
    """Round half up, then shift right arithmetically."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit):
    return max(-limit, min(limit, value))


def vectoring(x, y, angle):
    """Drive y to zero; returns the gained radius, the angle and the peak word."""
    peak = max(abs(x), abs(y))
    for i in range(ITERATIONS):
        dx = round_shift(y, i)
        dy = round_shift(x, i)
        if y >= 0:
            x, y, angle = x + dx, y - dy, angle + ATAN[i]
        else:
            x, y, angle = x - dx, y + dy, angle - ATAN[i]
        peak = max(peak, abs(x), abs(y))
    return x, angle, peak


def rotating(x, y, angle):
    """Turn (x, y) by angle; returns the gained vector and the peak word."""
    peak = max(abs(x), abs(y))
    for i in range(ITERATIONS):
        dx = round_shift(y, i)
        dy = round_shift(x, i)
        if angle >= 0:
            x, y, angle = x - dx, y + dy, angle - ATAN[i]
        else:
            x, y, angle = x + dx, y - dy, angle + ATAN[i]
        peak = max(peak, abs(x), abs(y))
    return x, y, peak


def trace_node(cfg, u, v):
    """Every intermediate value of one evaluation, as a dict."""
    t = {}

    # ray, 4 fraction bits
    x = 16 * u - cfg["cu"]
    y = 16 * v - cfg["cv"]
    z = cfg["focal"]

    # rotation, 26 fraction bits summed, then rounded to 10
    rows = (("r00", "r01", "r02"), ("r10", "r11", "r12"), ("r20", "r21", "r22"))
    rotated = []
    for row in rows:
        total = cfg[row[0]] * x + cfg[row[1]] * y + cfg[row[2]] * z
        rotated.append(saturate(round_shift(total, 26 - RAY_FRAC), RAY_MAX))
    xr, yr, zr = rotated
    t["xr"], t["yr"], t["zr"] = xr, yr, zr

    # azimuth and radius, left half-plane turned by pi
    flip = xr < 0
    if flip:
        rho_raw, phi, t["peak1"] = vectoring(-xr, -yr, 0)
    else:
        rho_raw, phi, t["peak1"] = vectoring(xr, yr, 0)
    rho = round_shift(rho_raw * INV_GAIN, 24)
    t["flip"], t["rho_raw"], t["phi"], t["rho"] = flip, rho_raw, phi, rho

    # incidence angle, z' < 0 turned by pi/2
    if zr >= 0:
        _, angle, t["peak2"] = vectoring(zr, rho, 0)
    else:
        _, angle, t["peak2"] = vectoring(rho, -zr, HALF_PI)
    theta = max(angle, 0)
    t["angle"], t["theta"] = angle, theta
    t["valid"] = theta <= cfg["theta_max"]

    # lens polynomial by Horner on theta^2
    t2 = round_shift(theta * theta, 24)
    h = cfg["k9"] << 4
    for name in ("k7", "k5", "k3", "k1"):
        h = saturate(round_shift(h * t2, 20) + (cfg[name] << 4), H_MAX)
    t["t2"], t["h"] = t2, h

    # radius scaled into source pixels, with the rotating CORDIC's gain taken out
    ss = round_shift(cfg["scale"] * INV_GAIN, 24)
    ts = round_shift(theta * ss, 24)
    rp = round_shift(h * ts, 26)
    t["ss"], t["ts"], t["rp"] = ss, ts, rp

    # back to the azimuth
    xs, ys, t["peak3"] = rotating(rp, 0, phi)
    if flip:
        xs, ys = -xs, -ys
    t["xs"], t["ys"] = xs, ys

    sx = saturate(cfg["src_cx"] + round_shift(xs, RAY_FRAC - 8), POS_MAX)
    sy = saturate(cfg["src_cy"] + round_shift(ys, RAY_FRAC - 8), POS_MAX)
    if not t["valid"]:
        sx, sy = POS_INVALID, POS_INVALID
    t["sx"], t["sy"] = sx, sy
    return t


# Two's complement width of every stored intermediate (signed unless noted)
WIDTHS = {
    "xr": 26, "yr": 26, "zr": 26, "peak1": 28, "rho_raw": 28, "phi": 24,
    "rho": 27, "peak2": 28, "angle": 25, "theta": 25, "t2": 25, "h": 28,
    "ss": 25, "ts": 25, "rp": 26, "peak3": 26, "xs": 26, "ys": 26,
}


def random_registers(rng):
    """Any register values at all, for the range and saturation checks."""
    cfg = {"out_width": 4064, "out_height": 4064, "src_width": 4096,
           "src_height": 4096, "thresh": 0, "border_y": 0, "border_u": 0,
           "border_v": 0}
    for name in ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
                 "k1", "k3", "k5", "k7", "k9", "src_cx", "src_cy"):
        cfg[name] = rng.choice((-(1 << 23), (1 << 23) - 1, 0,
                                rng.randrange(-(1 << 23), 1 << 23)))
    for name in ("cu", "cv"):
        cfg[name] = rng.choice((-(1 << 19), (1 << 19) - 1,
                                rng.randrange(-(1 << 19), 1 << 19)))
    cfg["focal"] = rng.choice((0, (1 << 20) - 1, rng.randrange(1 << 20)))
    for name in ("scale", "theta_max"):
        cfg[name] = rng.choice((0, (1 << 24) - 1, rng.randrange(1 << 24)))
    return cfg


def width_violations(t):
    """Names of intermediates that do not fit their stated width."""
    bad = []
    for name, width in WIDTHS.items():
        value = t[name]
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            bad.append(name)
    return bad


def eval_node(cfg, u, v):
    """Source position of output position (u, v), signed 16.8, bit-exact."""
    t = trace_node(cfg, u, v)
    return t["sx"], t["sy"]


def exact_theta(cfg, u, v):
    x = u - cfg["cu"] / 16.0
    y = v - cfg["cv"] / 16.0
    z = cfg["focal"] / 16.0
    m = [cfg[n] / float(1 << 22) for n in
         ("r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22")]
    xr = m[0] * x + m[1] * y + m[2] * z
    yr = m[3] * x + m[4] * y + m[5] * z
    zr = m[6] * x + m[7] * y + m[8] * z
    rho = math.hypot(xr, yr)
    return math.atan2(rho, zr), math.atan2(yr, xr), xr, yr, zr


def eval_exact(cfg, u, v):
    """The same mapping in doubles, in source pixels; None beyond THETA_MAX."""
    theta, phi, _, _, _ = exact_theta(cfg, u, v)
    if theta > cfg["theta_max"] / float(1 << 22):
        return None
    t2 = theta * theta
    k = [cfg[n] / 4096.0 for n in ("k1", "k3", "k5", "k7", "k9")]
    r = theta * (k[0] + t2 * (k[1] + t2 * (k[2] + t2 * (k[3] + t2 * k[4]))))
    r *= cfg["scale"] / float(1 << 22)
    sx = cfg["src_cx"] / 256.0 + r * math.cos(phi)
    sy = cfg["src_cy"] / 256.0 + r * math.sin(phi)
    return sx, sy


def rotation(yaw_deg, pitch_deg, roll_deg=0.0):
    """View matrix (row major, floats): roll about z, then pitch down, then yaw."""
    a, p, c = (math.radians(d) for d in (yaw_deg, pitch_deg, roll_deg))
    ry = [[math.cos(a), 0, math.sin(a)], [0, 1, 0], [-math.sin(a), 0, math.cos(a)]]
    rx = [[1, 0, 0], [0, math.cos(p), math.sin(p)], [0, -math.sin(p), math.cos(p)]]
    rz = [[math.cos(c), -math.sin(c), 0], [math.sin(c), math.cos(c), 0], [0, 0, 1]]

    def mul(m, n):
        return [[sum(m[i][k] * n[k][j] for k in range(3)) for j in range(3)]
                for i in range(3)]

    return mul(mul(ry, rx), rz)


def to_fixed(value, frac):
    return math.floor(value * (1 << frac) + 0.5)


def make_cfg(*, out_size, src_size, yaw, pitch, roll, cu, cv, focal, k,
             src_center, scale, theta_max, thresh=0.5, border=(16, 128, 128)):
    """Register values from real parameters (angles in degrees)."""
    cfg = {"out_width": out_size[0], "out_height": out_size[1],
           "src_width": src_size[0], "src_height": src_size[1]}
    m = rotation(yaw, pitch, roll)
    for i in range(3):
        for j in range(3):
            cfg[f"r{i}{j}"] = saturate(to_fixed(m[i][j], 22), (1 << 23) - 1)
    cfg["cu"] = to_fixed(cu, 4)
    cfg["cv"] = to_fixed(cv, 4)
    cfg["focal"] = to_fixed(focal, 4)
    for name, value in zip(("k1", "k3", "k5", "k7", "k9"), k):
        cfg[name] = to_fixed(value, 12)
    cfg["src_cx"] = to_fixed(src_center[0], 8)
    cfg["src_cy"] = to_fixed(src_center[1], 8)
    cfg["scale"] = to_fixed(scale, 22)
    cfg["theta_max"] = to_fixed(theta_max, 22)
    cfg["thresh"] = to_fixed(thresh, 8)
    cfg["border_y"], cfg["border_u"], cfg["border_v"] = border
    return cfg


# Workload lens: equidistant-like, 190 degrees across 1280 columns
WORKLOAD_K = (386.0, -3.0, 0.5, -0.05, 0.002)
WORKLOAD_YAW = 30.0
WORKLOAD_PITCH = 20.0


def unit_scale_focal(k, theta):
    """Focal length whose pixel area maps to one source pixel at theta."""
    t2 = theta * theta
    r = theta * (k[0] + t2 * (k[1] + t2 * (k[2] + t2 * (k[3] + t2 * k[4]))))
    dr = k[0] + 3 * k[1] * t2 + 5 * k[2] * t2 ** 2 + 7 * k[3] * t2 ** 3 + 9 * k[4] * t2 ** 4
    return math.sqrt(r * dr / math.sin(theta))


def workload_cfg(crop_shift=0):
    """The 256 x 256 workload crop; crop_shift moves it right along its row."""
    m = rotation(WORKLOAD_YAW, WORKLOAD_PITCH)
    theta = math.acos(m[2][2])
    focal = unit_scale_focal(WORKLOAD_K, theta)
    return make_cfg(out_size=(256, 256), src_size=(1280, 800),
                    yaw=WORKLOAD_YAW, pitch=WORKLOAD_PITCH, roll=0.0,
                    cu=128 - crop_shift, cv=128, focal=focal, k=WORKLOAD_K,
                    src_center=(639.5, 399.5), scale=1.0,
                    theta_max=math.radians(95.0))


def random_view(rng):
    """A view inside the evaluator's stated range (rho and z' up to 2^13)."""
    k1 = rng.uniform(150.0, 1400.0)
    k = (k1, k1 * rng.uniform(-0.02, 0.02), k1 * rng.uniform(-0.003, 0.003),
         k1 * rng.uniform(-3e-4, 3e-4), k1 * rng.uniform(-2e-5, 2e-5))
    return make_cfg(out_size=(4064, 4064), src_size=(4096, 4096),
                    yaw=rng.uniform(-180, 180), pitch=rng.uniform(-90, 90),
                    roll=rng.uniform(-180, 180),
                    cu=rng.uniform(-2048, 6144), cv=rng.uniform(-2048, 6144),
                    focal=rng.uniform(64.0, 4096.0), k=k,
                    src_center=(rng.uniform(0, 4096), rng.uniform(0, 4096)),
                    scale=rng.uniform(0.25, 2.0),
                    theta_max=rng.uniform(1.0, 3.1))


def measure(cfg, points, margin=1e-4):
    """Largest and mean error in pixels, over points inside the source frame.

    Points whose exact theta lies within margin of THETA_MAX may fall on
    either side and are left out, as are rays beyond 2^13 output pixels.
    """
    worst = 0.0
    total = 0.0
    count = 0
    mismatched = 0
    limit = cfg["theta_max"] / float(1 << 22)
    for u, v in points:
        theta, _, xr, yr, zr = exact_theta(cfg, u, v)
        if max(abs(xr), abs(yr), abs(zr)) > 8192.0:
            continue
        if abs(theta - limit) < margin:
            continue
        exact = eval_exact(cfg, u, v)
        sx, sy = eval_node(cfg, u, v)
        if exact is None:
            if sx != POS_INVALID or sy != POS_INVALID:
                mismatched += 1
            continue
        if not (0.0 <= exact[0] <= cfg["src_width"]
                and 0.0 <= exact[1] <= cfg["src_height"]):
            continue
        if sx == POS_INVALID:
            mismatched += 1
            continue
        error = max(abs(sx / 256.0 - exact[0]), abs(sy / 256.0 - exact[1]))
        worst = max(worst, error)
        total += error
        count += 1
    return worst, total / max(count, 1), count, mismatched


def main():
    failed = False

    cfg = workload_cfg()
    points = [(u, v) for v in range(0, 257, 8) for u in range(0, 257, 8)]
    points += [(u, v) for v in range(0, 256, 5) for u in range(0, 256, 5)]
    worst, mean, count, mismatched = measure(cfg, points)
    print(f"workload: {count} points, worst {worst:.4f} px, mean {mean:.4f} px, "
          f"validity mismatches {mismatched}")
    if count == 0 or worst > 1.0 / 16 or mismatched:
        failed = True

    rng = random.Random(1)
    view_worst = 0.0
    view_count = 0
    view_mismatched = 0
    for _ in range(300):
        cfg = random_view(rng)
        points = [(rng.randrange(4096), rng.randrange(4096)) for _ in range(300)]
        worst, _, count, mismatched = measure(cfg, points)
        view_worst = max(view_worst, worst)
        view_count += count
        view_mismatched += mismatched
    print(f"random views: {view_count} points, worst {view_worst:.4f} px, "
          f"validity mismatches {view_mismatched}")
    if view_count == 0 or view_worst > 0.25 or view_mismatched:
        failed = True

    cfg = workload_cfg(crop_shift=384)
    points = [(u, v) for v in range(0, 257, 4) for u in range(0, 257, 4)]
    worst, mean, count, mismatched = measure(cfg, points)
    print(f"workload moved 384 px: {count} points, worst {worst:.4f} px, "
          f"mean {mean:.4f} px, validity mismatches {mismatched}")
    if count == 0 or worst > 1.0 / 16 or mismatched:
        failed = True

    peaks = {name: 0 for name in WIDTHS}
    overflows = 0
    for _ in range(20000):
        cfg = random_registers(rng)
        t = trace_node(cfg, rng.choice((0, 4095, rng.randrange(4096))),
                       rng.choice((0, 4095, rng.randrange(4096))))
        overflows += len(width_violations(t))
        for name in WIDTHS:
            peaks[name] = max(peaks[name], abs(t[name]).bit_length() + 1)
    print("widths used: " + " ".join(f"{n}={peaks[n]}/{WIDTHS[n]}" for n in WIDTHS))
    print(f"any registers: 20000 evaluations, width overflows {overflows}")
    if overflows:
        failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
