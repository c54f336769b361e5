"""Netlist ports and instances, and the kit's cell models for simulation."""

import os
import re

CELL_FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


class CheckError(Exception):
    pass


def read_netlist(path, top):
    """Ports (direction, width, name) of the top and its instances (name -> cell) in a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{path} has no module {top}")
    body = module.group(1)
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not ports:
        raise CheckError(f"{path}: no ports found on {top}")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise CheckError(f"{path}: {top} has no instances")
    return ports, instances


def read_cell_ports(model_dir):
    """The kit's model files and the ports (direction, name) of every cell in them, in header order."""
    if not os.path.isdir(model_dir):
        raise CheckError(f"no cell model folder {model_dir}")
    files = sorted(os.path.join(model_dir, name) for name in os.listdir(model_dir)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not files:
        raise CheckError(f"no cell models in {model_dir}")
    cells = {}
    for path in files:
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", open(path).read(), re.S | re.M):
            order = [name.strip() for name in match.group(2).split(",")]
            direction = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in decl.group(2).split(","):
                    direction[name.strip()] = decl.group(1)
            cells[match.group(1)] = [(direction[name], name) for name in order]
    return files, cells


def model_modules(paths):
    """Modules that the project's own models define."""
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def flavor_wrappers(used, cells, defined=()):
    """The kit's models carry the RVT names only, so LVT and SLVT cells are wrapped around them. A cell that a
    project model defines is left to that model."""
    lines = []
    for cell in sorted(used):
        match = CELL_FLAVOR.match(cell)
        if not match or match.group(2) == "R" or cell in defined:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in cells:
            raise CheckError(f"no model for {cell} ({base})")
        ports = cells[base]
        lines.append(f"module {cell} ({', '.join(name for _, name in ports)});")
        for direction, name in ports:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for _, name in ports)
        lines.append(f"  {base} rvt ({connections});")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_file_list(path, cell_files, sources, include_dirs=()):
    """A command file: the kit's files as libraries, so a project model of the same name stands in for a kit cell."""
    with open(path, "w") as stream:
        for folder in include_dirs:
            stream.write(f"+incdir+{os.path.abspath(folder)}\n")
        for cell_file in cell_files:
            stream.write(f"-v {os.path.abspath(cell_file)}\n")
        for source in sources:
            stream.write(os.path.abspath(source) + "\n")
