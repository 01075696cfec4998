"""Shared steps of the checks that run the simulator on a netlist."""
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def physical_stubs(module, models, work):
    """Empty modules for taps, fillers and decaps, which have no function and no model."""
    from netlist import PHYSICAL_ONLY
    defined = set()
    for path in models:
        with open(path) as text:
            defined.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))
    masters = sorted({master for master, _ in module.instances.values()
                      if PHYSICAL_ONLY.match(master) and master not in defined})
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as stubs:
        for master in masters:
            stubs.write(f"module {master}();\nendmodule\n")
    return [path]


def port_connections(module, driven):
    """Named connections of every port of the top, inputs tied low unless driven."""
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        if direction == "input":
            lines.append(f"    .{port}({driven.get(port, chr(39) + '0')})")
        elif direction == "output":
            lines.append(f"    .{port}({driven.get(port, '')})")
        else:
            fail(f"port {port} of {module.name} has no direction")
    return ",\n".join(lines)


def width_declaration(module, port):
    width = module.widths.get(port)
    return f"[{width[0]}:{width[1]}] " if width else ""


def run(template, work, files, top, log_name, timeout, extra=()):
    """Run the simulator command template ({files}, {top}) in work and return its log."""
    file_list = os.path.join(work, f"{top}.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = template.format(files=file_list, top=top) + " " + " ".join(shlex.quote(item) for item in extra)
    log_path = os.path.join(work, log_name)
    print(f"run: {command}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulator ran past {timeout} s (log {log_path})")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text, log_path
