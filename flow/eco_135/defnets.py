"""Regular nets of a DEF as text: pins, properties and wiring of each net.

Only the NETS section is parsed; everything else of the file is kept as it
stands, so a DEF written back from these entries differs from its source in
the nets that were changed alone.
"""

import re

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


class Net:
    def __init__(self, name, pins, props, routing):
        self.name = name
        self.pins = pins          # [(instance, pin)], instance "PIN" for ports
        self.props = props        # text such as "+ USE SIGNAL"
        self.routing = routing    # text from "+ ROUTED" on, without the ";"
        self.raw = None           # the source's text while nothing changed

    def statements(self):
        """The wiring as a list of normalised statements (one a wire, via or patch)."""
        if not self.routing:
            return []
        body = ROUTE_START.sub("NEW", self.routing, count=1)
        parts = re.split(r"\bNEW\b", body)
        return [" ".join(part.split()) for part in parts if part.strip()]

    def text(self):
        if self.raw is not None:
            return self.raw
        head = f"    - {self.name}"
        for instance, pin in self.pins:
            head += f" ( {instance} {pin} )"
        if self.props:
            head += f" {self.props}"
        if self.routing:
            return head + "\n      " + self.routing.strip() + " ;"
        return head + " ;"


def split_entry(entry):
    """One net entry (without its ';') into a Net."""
    entry = entry.strip()
    assert entry.startswith("-"), entry[:80]
    words = entry[1:].split(None, 1)
    name = words[0]
    rest = words[1] if len(words) > 1 else ""
    route = ROUTE_START.search(rest)
    head = rest[:route.start()] if route else rest
    routing = rest[route.start():].strip() if route else ""
    pins = []
    position = 0
    head = head.strip()
    while True:
        match = PIN.match(head, position)
        if not match:
            break
        pins.append((match.group(1), match.group(2)))
        position = match.end()
        while position < len(head) and head[position].isspace():
            position += 1
    props = " ".join(head[position:].split())
    return Net(name, pins, props, routing)


class Def:
    def __init__(self, path):
        text = open(path).read()
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = text.index("\nEND NETS", start.end())
        self.before = text[:start.start()]
        self.after = text[end + 1:]
        body = text[start.end():end + 1]
        self.nets = {}
        self.order = []
        # Entries end with ' ;' at a line's end; names never hold ';'.
        for entry in re.split(r";\s*\n", body):
            if not entry.strip():
                continue
            net = split_entry(entry)
            net.raw = entry + ";"
            self.nets[net.name] = net
            self.order.append(net.name)

    def add(self, net):
        assert net.name not in self.nets, net.name
        self.nets[net.name] = net
        self.order.append(net.name)

    def pin_owner(self):
        owner = {}
        for name in self.order:
            for pin in self.nets[name].pins:
                owner[pin] = name
        return owner

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.before)
            out.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                out.write(self.nets[name].text() + "\n")
            out.write(self.after)
