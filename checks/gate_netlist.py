"""Reading of flat gate-level netlists and of the kit's cell models."""

import re
from pathlib import Path

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\(?(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def plain(name):
    """An instance or net name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.ports = {}
        self.instances = {}
        header = re.search(r"^module\b[^;]*;", text, re.M)
        if not header:
            raise ValueError(f"{path} holds no module")
        body = text[header.end():]
        for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                self.ports[plain(name)] = (direction, width)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.instances[plain(name)] = (master, pins)

    def masters(self):
        counts = {}
        for master, _ in self.instances.values():
            counts[master] = counts.get(master, 0) + 1
        return counts

    def drivers(self, outputs_of):
        """Net to (instance, pin) of its driver; top inputs drive the nets of their names."""
        found = {}
        for name, (master, pins) in self.instances.items():
            for pin in outputs_of(master):
                if pin in pins:
                    found[pins[pin]] = (name, pin)
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                if width == 1:
                    found[port] = ("", port)
                for bit in range(width):
                    found[f"{port}[{bit}]"] = ("", f"{port}[{bit}]")
        return found


class CellModels:
    """Output pins of each cell, from the model files that the simulation reads."""

    def __init__(self, file_list):
        self.outputs = {}
        for line in Path(file_list).read_text().split():
            for name, body in MODULE.findall(Path(line).read_text()):
                pins = []
                for direction, names in DIRECTION.findall(body):
                    if direction == "output":
                        pins += [plain(pin) for pin in names.split(",")]
                self.outputs[name] = pins

    def outputs_of(self, master):
        return self.outputs.get(master, [])
