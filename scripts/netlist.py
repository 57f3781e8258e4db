"""Reader for flat gate-level Verilog netlists as OpenROAD and Yosys write them."""
import re

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in header order
        self.directions = {}      # port name -> input, output, inout
        self.ranges = {}          # port or wire name -> (msb, lsb)
        self.instances = []       # (master, name, {pin: [bits]})
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, constant, word, select, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("id", word)
        elif select is not None:
            yield ("select", select)
        else:
            yield ("op", other)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b.lower()}" for b in bits]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        stream = list(tokens(open(path).read()))
        position = 0
        module = None

        def expression(start):
            """Bits of one connection expression and the position after it."""
            kind, value = stream[start]
            if kind == "op" and value == "{":
                bits = []
                position = start + 1
                while not (stream[position] == ("op", "}")):
                    if stream[position] == ("op", ","):
                        position += 1
                        continue
                    part, position = expression(position)
                    bits += part
                return bits, position + 1
            if kind == "const":
                return constant_bits(value), start + 1
            if kind == "id":
                if start + 1 < len(stream) and stream[start + 1][0] == "select":
                    select = stream[start + 1][1].strip("[] ")
                    if ":" in select:
                        msb, lsb = (int(s) for s in select.split(":"))
                        step = -1 if msb >= lsb else 1
                        return [f"{value}[{i}]" for i in range(msb, lsb + step, step)], start + 2
                    return [f"{value}[{int(select)}]"], start + 2
                return module.bits(value), start + 1
            raise NetlistError(f"{path}: unexpected {value!r} in a connection")

        while position < len(stream):
            kind, value = stream[position]
            if module is None:
                if (kind, value) == ("id", "module"):
                    module = Module(stream[position + 1][1])
                    position += 2
                    if stream[position] == ("op", "("):
                        while stream[position] != ("op", ")"):
                            if stream[position][0] == "id" and stream[position][1] not in ("input", "output", "inout", "wire"):
                                module.ports.append(stream[position][1])
                            position += 1
                    while stream[position] != ("op", ";"):
                        position += 1
                position += 1
                continue

            if (kind, value) == ("id", "endmodule"):
                modules[module.name] = module
                module = None
                position += 1
            elif kind == "id" and value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                span = None
                names = []
                while stream[position] != ("op", ";"):
                    k, v = stream[position]
                    if k == "select":
                        msb, lsb = (int(s) for s in v.strip("[] ").split(":"))
                        span = (msb, lsb)
                    elif k == "id" and v not in ("wire", "reg", "logic", "signed"):
                        names.append(v)
                    position += 1
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                        if name not in module.ports:
                            module.ports.append(name)
                position += 1
            elif (kind, value) == ("id", "assign"):
                left, position = expression(position + 1)
                if stream[position] != ("op", "="):
                    raise NetlistError(f"{path}: assign without '=' in {module.name}")
                right, position = expression(position + 1)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
                position += 1
            elif kind == "id" and stream[position + 1][0] == "id" and stream[position + 2] == ("op", "("):
                master, name = value, stream[position + 1][1]
                position += 3
                pins = {}
                while stream[position] != ("op", ")"):
                    if stream[position] == ("op", "."):
                        pin = stream[position + 1][1]
                        if stream[position + 2] != ("op", "("):
                            raise NetlistError(f"{path}: pin {pin} of {name} without a connection")
                        if stream[position + 3] == ("op", ")"):
                            pins[pin] = []
                            position += 4
                        else:
                            bits, position = expression(position + 3)
                            if stream[position] != ("op", ")"):
                                raise NetlistError(f"{path}: pin {pin} of {name} not closed")
                            pins[pin] = bits
                            position += 1
                    elif stream[position] == ("op", ","):
                        position += 1
                    else:
                        raise NetlistError(f"{path}: ordered connections on {name} are not read")
                module.instances.append((master, name, pins))
                position += 2
            else:
                raise NetlistError(f"{path}: statement starting with {value!r} in {module.name} not read")
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules
