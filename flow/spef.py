"""SPEF as the RC measurements read and write it: the nets asked for, with their total
capacitance, capacitance by node, resistors and pins. Coupling capacitance counts to ground on
the net's own node, as the timing sessions take it."""

import heapq
from collections import defaultdict
from pathlib import Path

from rc_tables import InputError


def unescape(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, total):
        self.total = total
        self.caps = defaultdict(float)
        self.resistors = []
        self.pins = {}

    def path(self, source, target):
        """Resistors from source to target on the path of least resistance: a list of
        (resistor index, resistance)."""
        adjacent = defaultdict(list)
        for index, (a, b, ohms) in enumerate(self.resistors):
            adjacent[a].append((b, ohms, index))
            adjacent[b].append((a, ohms, index))
        if source not in adjacent or target not in adjacent:
            return None
        distance, parent = {source: 0.0}, {source: None}
        heap = [(0.0, source)]
        while heap:
            reached, node = heapq.heappop(heap)
            if node == target:
                break
            if reached > distance[node]:
                continue
            for other, ohms, index in adjacent[node]:
                total = reached + ohms
                if other not in distance or total < distance[other]:
                    distance[other] = total
                    parent[other] = (node, index, ohms)
                    heapq.heappush(heap, (total, other))
        if target not in distance:
            return None
        steps, node = [], target
        while parent[node] is not None:
            node, index, ohms = parent[node]
            steps.append((index, ohms))
        return steps[::-1]

    def path_resistance(self, source, target):
        steps = self.path(source, target)
        return None if steps is None else sum(ohms for _, ohms in steps)


def pin_node(pin):
    """A timing pin name (inst/pin or a port) as SPEF names it (inst:pin)."""
    instance, slash, name = pin.rpartition("/")
    return f"{instance}:{name}" if slash else pin


def read_spef(path, wanted=None):
    """Net name -> Net, for the nets in wanted (all if None)."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names, nets = {}, {}
    section, net, current = None, None, None

    def name_of(token):
        if ":" in token and not token.startswith(":"):
            head, _, tail = token.rpartition(":")
            return unescape(names.get(head, head)) + ":" + tail
        return unescape(names.get(token, token))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
                continue
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
                name = unescape(names.get(fields[1], fields[1]))
                net, current = None, name
                if wanted is None or name in wanted:
                    net = nets[name] = Net(float(fields[2]))
                section = "net"
                continue
            if section == "names":
                if keyword.startswith("*") and len(fields) == 2 and keyword[1:].isdigit():
                    names[keyword] = fields[1]
                    continue
                section = None
            if section in ("net", "conn", "cap", "res"):
                if keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword[1:].lower()
                    continue
                if keyword == "*END":
                    section, net = None, None
                    continue
                if net is None:
                    continue
                try:
                    if section == "conn" and keyword in ("*I", "*P"):
                        net.pins[name_of(fields[1])] = fields[2]
                    elif section == "cap" and len(fields) == 3:
                        net.caps[name_of(fields[1])] += float(fields[2])
                    elif section == "cap" and len(fields) == 4:
                        first, second = name_of(fields[1]), name_of(fields[2])
                        own = first if first.startswith(current + ":") or first in net.pins else second
                        net.caps[own] += float(fields[3])
                    elif section == "res" and len(fields) == 4:
                        net.resistors.append((name_of(fields[1]), name_of(fields[2]), float(fields[3])))
                    elif section == "conn" and keyword == "*N":
                        continue
                    else:
                        raise ValueError
                except (ValueError, IndexError):
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if wanted is not None:
        missing = sorted(set(wanted) - set(nets))
        if missing:
            raise InputError(f"{path}: {len(missing)} of {len(wanted)} nets are missing, {missing[0]} first")
    return nets


def write_scaled_spef(source, target, scales):
    """Copies a SPEF, scaling the capacitance and resistance of the nets in scales
    (name -> (capacitance factor, resistance factor)). Returns the nets scaled."""
    names, section, scale, done = {}, None, None, set()
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                section = "names"
            elif fields and section == "names" and fields[0].startswith("*") and len(fields) == 2 \
                    and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields and fields[0] == "*D_NET":
                section = "net"
                name = unescape(names.get(fields[1], fields[1]))
                scale = scales.get(name)
                if scale:
                    done.add(name)
                    line = f"*D_NET {fields[1]} {float(fields[2]) * scale[0]:.6g}\n"
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0][1:].lower()
            elif fields and fields[0] == "*END":
                section, scale = None, None
            elif scale and section == "cap" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * scale[0]:.6g}"
                line = " ".join(fields) + "\n"
            elif scale and section == "res" and len(fields) == 4:
                fields[-1] = f"{float(fields[-1]) * scale[1]:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    return done
