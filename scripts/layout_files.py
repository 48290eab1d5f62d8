# Reading of DEF, LEF and layout settings

import re


class InputError(Exception):
    pass


def statements(path, section):
    # Yield the statements of one DEF section, each joined onto one line
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


def parse_header(path, lines):
    """Return the distance unit, the die area and the rows that a DEF's header lines give.

    The die area is in database units, and each row is (site, x, y, count_x, count_y, step_x,
    step_y) in database units.
    """
    unit = die = None
    rows = []
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            unit = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) for value in found.groups()]
        if line.startswith("ROW "):
            found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not found:
                raise InputError("%s: cannot read '%s'" % (path, line[:80]))
            rows.append((found.group(1),) + tuple(int(value) for value in found.groups()[1:]))
    if unit is None or die is None or not rows:
        raise InputError("%s: no units, die area or rows" % path)
    return unit, die, rows


def read_header(path):
    """Return the distance unit, the die area and the rows of a DEF, from the lines before its sections."""
    lines = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"[A-Z]+ \d+ ;", line):
                break
            lines.append(line.strip())
    return parse_header(path, lines)


def read_def(path, wanted):
    """Return the header lines and the statements of the wanted sections, in one pass.

    The statements of NETS keep only their pin list, so that a routed DEF fits in memory.
    """
    header = []
    sections = {}
    current = None
    counts = {}
    text = []
    routing = False
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = re.match(r"([A-Z]+) (\d+) ;", line)
                if found:
                    current = found.group(1)
                    counts[current] = int(found.group(2))
                    sections.setdefault(current, [])
                elif line.strip():
                    header.append(line.strip())
                continue
            if line.startswith("END " + current):
                if current in wanted and len(sections[current]) != counts[current]:
                    raise InputError("%s: %s says %d but holds %d statements"
                                     % (path, current, counts[current], len(sections[current])))
                current = None
                continue
            if current not in wanted:
                continue
            stripped = line.strip()
            if not routing:
                cut = re.search(r"(?:^|\s)\+", stripped) if current == "NETS" else None
                text.append(stripped[:cut.start()] if cut else stripped)
                routing = bool(cut)
            if stripped.endswith(";"):
                statement = " ".join(" ".join(text).split())
                sections[current].append(statement[:-1].rstrip() if statement.endswith(";") else statement)
                text = []
                routing = False
    if current is not None:
        raise InputError("%s: section %s has no END" % (path, current))
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise InputError("%s: no %s section" % (path, " or ".join(missing)))
    return header, sections


def read_lef(paths):
    # Sizes, classes and pins of the masters, and the sizes of the sites
    sizes, directions, pins, classes = {}, {}, {}, {}
    for path in paths:
        with open(path) as handle:
            body = handle.read()
        for macro in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)\s*$(.*?)^END\s+\1\s*$", body, re.S | re.M):
            name, text = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"^\s*CLASS\s+(\w+)", text, re.M)
            classes[name] = kind.group(1) if kind else ""
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
                kind = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[(name, pin.group(1))] = kind.group(1) if kind else "INOUT"
                # Supply pins, which some cells give as inputs
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    directions[(name, pin.group(1))] = "SUPPLY"
                rects = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rects and not pin.group(1).endswith("!"):
                    pins.setdefault(name, []).append(tuple(map(float, rects[0])))
    return sizes, directions, pins, classes


def config_value(path, name):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?%s\s*[:?]?=\s*(.*?)\s*$" % name, line)
            if found:
                return found.group(1)
    return None


def make_variables(path):
    # Assignments of a make file, with continued lines joined
    variables = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0]
        found = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*([:?]?=)\s*(.*?)\s*$", line)
        if not found:
            continue
        name, kind, value = found.groups()
        if kind == "?=" and name in variables:
            continue
        variables[name] = value
    return variables


def expand(text, variables):
    # Expand $(NAME) and $(foreach word,list,text), the only forms that the plan's settings use
    out = []
    k = 0
    while k < len(text):
        if not text.startswith("$(", k):
            if text[k] == "$":
                raise InputError("cannot expand '%s'" % text[k:k + 20])
            out.append(text[k])
            k += 1
            continue
        depth, end = 0, k + 1
        while end < len(text):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
            end += 1
        if depth:
            raise InputError("unbalanced '%s'" % text[k:k + 40])
        inner = text[k + 2:end]
        if re.fullmatch(r"[A-Za-z_]\w*", inner):
            if inner not in variables:
                raise InputError("no setting %s" % inner)
            out.append(expand(variables[inner], variables))
        elif inner.startswith("foreach "):
            parts = inner[len("foreach "):].split(",", 2)
            if len(parts) != 3:
                raise InputError("cannot read 'foreach %s'" % inner[:40])
            name = parts[0].strip()
            words = expand(parts[1], variables).split()
            out.append(" ".join(expand(parts[2], dict(variables, **{name: word})) for word in words))
        else:
            raise InputError("cannot expand '$(%s)'" % inner[:40])
        k = end + 1
    return "".join(out)

