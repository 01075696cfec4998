"""Camera views in floats, their register values, and the project's workload."""

import math
from dataclasses import dataclass, replace

import gdc_model

# Lens of the workload: equidistant-like, 190 degrees across 1280 columns
LENS_K = (386.0, -3.0, 0.5, -0.05, 0.002)
LENS_CENTER = (640.0, 400.0)
SOURCE_SIZE = (1280, 800)


@dataclass
class View:
    out_width: int
    out_height: int
    yaw: float = 0.0            # degrees, positive turns right
    pitch: float = 0.0          # degrees, positive turns down
    roll: float = 0.0           # degrees about the view axis
    focal: float = 400.0        # output pixels
    cu: float = 0.0
    cv: float = 0.0
    lens: tuple = LENS_K
    src_center: tuple = LENS_CENTER
    src_size: tuple = SOURCE_SIZE
    scale: float = 1.0
    theta_max: float = 95.0     # degrees
    thresh: float = 0.5         # source pixels
    border: tuple = (16, 128, 128)
    image: int = 0              # source image of a sequence view (gdc_model.source_y)


def rotation(view):
    """Matrix that turns a view ray into the lens frame (x right, y down, z forward)."""
    yaw, pitch, roll = (math.radians(a) for a in (view.yaw, view.pitch, view.roll))
    turn = [[math.cos(yaw), 0, math.sin(yaw)], [0, 1, 0], [-math.sin(yaw), 0, math.cos(yaw)]]
    tilt = [[1, 0, 0], [0, math.cos(pitch), math.sin(pitch)], [0, -math.sin(pitch), math.cos(pitch)]]
    spin = [[math.cos(roll), -math.sin(roll), 0], [math.sin(roll), math.cos(roll), 0], [0, 0, 1]]

    def product(a, b):
        return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]

    return product(product(turn, tilt), spin)


def registers(view, rounded=True):
    """cfg_t field values of a view; unrounded ones feed the float mapping only."""

    def fixed(value, fraction_bits):
        scaled = value * (1 << fraction_bits)
        return gdc_model.round_half_up(scaled) if rounded else scaled

    cfg = {"out_width": view.out_width, "out_height": view.out_height,
           "src_width": view.src_size[0], "src_height": view.src_size[1]}
    matrix = rotation(view)
    for i in range(3):
        for j in range(3):
            cfg[f"r{i}{j}"] = fixed(matrix[i][j], 22)
    cfg["cu"] = fixed(view.cu, 4)
    cfg["cv"] = fixed(view.cv, 4)
    cfg["focal"] = fixed(view.focal, 4)
    for name, value in zip(("k1", "k3", "k5", "k7", "k9"), view.lens):
        cfg[name] = fixed(value, 12)
    cfg["src_cx"] = fixed(view.src_center[0], 8)
    cfg["src_cy"] = fixed(view.src_center[1], 8)
    cfg["scale"] = fixed(view.scale, 22)
    cfg["theta_max"] = fixed(math.radians(view.theta_max), 22)
    cfg["thresh"] = fixed(view.thresh, 8)
    cfg["border_y"], cfg["border_u"], cfg["border_v"] = view.border
    if view.image:
        cfg["image"] = view.image
    if rounded:
        gdc_model.check_cfg(cfg)
    return cfg


def jacobian(view, u, v, step=0.5):
    """Source pixels per output pixel at (u, v), in floats."""
    cfg = registers(view, rounded=False)

    def at(du, dv):
        mapped = gdc_model.float_mapping(cfg, u + du, v + dv)
        if mapped is None:
            raise ValueError("point beyond THETA_MAX")
        return mapped

    east, west, south, north = at(step, 0), at(-step, 0), at(0, step), at(0, -step)
    return [[(east[0] - west[0]) / (2 * step), (south[0] - north[0]) / (2 * step)],
            [(east[1] - west[1]) / (2 * step), (south[1] - north[1]) / (2 * step)]]


def crop_center(view):
    return view.out_width / 2, view.out_height / 2


def local_scale(view):
    """Square root of the Jacobian's determinant at the crop's center."""
    j = jacobian(view, *crop_center(view))
    return math.sqrt(abs(j[0][0] * j[1][1] - j[0][1] * j[1][0]))


def local_slope(view):
    """Angle in degrees of an output row in the source at the crop's center."""
    j = jacobian(view, *crop_center(view))
    return math.degrees(math.atan2(j[1][0], j[0][0]))


def with_scale(view, target=1.0):
    """Set the focal length so that the crop's center has the target scale."""
    for _ in range(50):
        ratio = local_scale(view) / target
        if abs(ratio - 1) < 1e-9:
            return view
        view = replace(view, focal=view.focal * ratio)
    raise ValueError("focal length does not converge")


def with_slope(view, target):
    """Turn the view about its axis until the local slope is the target."""
    for _ in range(50):
        error = target - local_slope(view)
        if abs(error) < 1e-6:
            return view
        probe = local_slope(replace(view, roll=view.roll + 1.0)) - local_slope(view)
        view = replace(view, roll=view.roll + error / probe)
    raise ValueError("roll does not converge")


def workload(shift=0.0, size=256):
    """The workload's view, with its crop moved right along the row by shift output pixels.

    The focal length gives unit scale at the crop's center, wherever the crop stands.
    """
    center = size / 2
    return with_scale(View(size, size, yaw=30.0, pitch=20.0, cu=center - shift, cv=center))


# Neither curvature nor the footprint splits a tile of the central crop, so the
# crop moves right in 16-pixel steps until at least 8 of its 64 tiles split.
# At 192 pixels 19 split, against 4 at 176.
WORKLOAD_SHIFT = 192.0
