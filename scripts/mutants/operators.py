"""Fixed list of fault operators for planted faults, by kind of file."""

import re

# Operator name, kind of file, what it does
OPERATORS = [
    ("swap-add-sub", "rtl", "one binary + becomes -, or - becomes +"),
    ("flip-compare", "rtl", "< and <=, > and >=, == and != are exchanged at one place"),
    ("const-plus-one", "rtl", "one integer literal N becomes N+1, in the same base and width"),
    ("invert-condition", "rtl", "if (c) becomes if (!(c))"),
    ("drop-term", "rtl", "the operand after one binary + or - is removed with its operator"),
    ("swap-and-or", "rtl", "&& and ||, or binary & and |, are exchanged at one place"),
    ("change-io-type", "constraints", "an IO_TYPE becomes another standard"),
    ("change-frequency", "constraints", "a FREQUENCY is doubled or halved"),
    ("move-locate", "constraints", "a LOCATE moves to a free pin of the same bank"),
    ("drop-waiver", "flow", "a lint_off waiver is removed"),
    ("drop-flag", "flow", "one option without a value is removed from a tool command"),
    ("change-target", "flow", "a --freq target is doubled or halved"),
]

KINDS = {name: kind for name, kind, _ in OPERATORS}

IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVDS"]


def kind_of(path):
    if path.startswith("rtl/") and path.endswith((".sv", ".v", ".svh", ".vh")):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "constraints"
    if path.startswith(("flow/", "mk/")) and path.endswith((".vlt", ".sh", ".tcl", ".mk")):
        return "flow"
    return None


# Masking of SystemVerilog text

def rtl_code_lines(lines):
    """Code part of every line, with comments and string contents blanked, same length."""
    result = []
    in_block = False
    for line in lines:
        out = []
        i = 0
        in_string = False
        while i < len(line):
            c = line[i]
            if in_block:
                if line.startswith("*/", i):
                    in_block = False
                    out.append("  ")
                    i += 2
                    continue
                out.append(" ")
            elif in_string:
                if c == "\\" and i + 1 < len(line):
                    out.append("  ")
                    i += 2
                    continue
                if c == '"':
                    in_string = False
                    out.append(c)
                else:
                    out.append(" ")
            elif line.startswith("//", i):
                out.append(" " * (len(line) - i))
                break
            elif line.startswith("/*", i):
                in_block = True
                out.append("  ")
                i += 2
                continue
            else:
                if c == '"':
                    in_string = True
                out.append(c)
            i += 1
        result.append("".join(out))
    return result


def blank_ranges(code):
    """Blanks the inside of every [..:..] range or part select, which sets widths, not values."""
    chars = list(code)
    stack = []
    for i, c in enumerate(code):
        if c == "[":
            stack.append(i)
        elif c == "]" and stack:
            start = stack.pop()
            inner = code[start + 1:i]
            if ":" in inner.replace("::", ""):
                for k in range(start + 1, i):
                    chars[k] = " "
    return "".join(chars)


def char_in(c, chars):
    return c != "" and c in chars


def previous_char(code, i):
    k = i - 1
    while k >= 0 and code[k] == " ":
        k -= 1
    return code[k] if k >= 0 else ""


def operand_ends_before(code, i):
    return bool(re.match(r"[\w)\]'}]", previous_char(code, i)))


def paren_depth(code, i):
    depth = 0
    for c in code[:i]:
        if c in "({":
            depth += 1
        elif c in ")}":
            depth -= 1
    return depth


def skipped_rtl_line(code):
    stripped = code.strip()
    return (not stripped or stripped.startswith("`")
            or re.match(r"(module|endmodule|package|endpackage|import|timeunit|timeprecision)\b", stripped))


# RTL operators: each returns a list of (start, end, new text) edits on the line

def sites_swap_add_sub(code):
    edits = []
    for m in re.finditer(r"[+-]", code):
        i = m.start()
        before, after = code[i - 1:i], code[i + 1:i + 2]
        if char_in(before, "+-") or char_in(after, "+-=:>"):
            continue
        if not operand_ends_before(code, i):
            continue
        edits.append((i, i + 1, "-" if m.group() == "+" else "+"))
    return edits


def sites_flip_compare(code):
    edits = []
    for m in re.finditer(r"==|!=|<=|>=|<|>", code):
        i, text = m.start(), m.group()
        before, after = code[i - 1:i], code[m.end():m.end() + 1]
        if text in ("<", ">") and (char_in(before, "<>-=") or char_in(after, "<>=-")):
            continue
        if text in ("<=", ">=") and (char_in(before, "<>=!") or char_in(after, "=<>")):
            continue
        if text in ("==", "!=") and (char_in(before, "=!<>") or after == "="):
            continue
        if text == "<=" and paren_depth(code, i) <= 0:
            continue
        swap = {"==": "!=", "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}[text]
        edits.append((i, m.end(), swap))
    return edits


LITERAL = re.compile(r"(?<![\w$.'])(?:(\d+)?'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)|(\d+)(?![\w.']))")
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def sites_const_plus_one(code):
    edits = []
    for m in LITERAL.finditer(code):
        if m.group(5) is not None:
            value = int(m.group(5))
            edits.append((m.start(), m.end(), str(value + 1)))
            continue
        width, signed, base_letter, digits = m.group(1), m.group(2), m.group(3), m.group(4)
        base = BASES[base_letter.lower()]
        value = int(digits.replace("_", ""), base) + 1
        if width is not None and value >= 1 << int(width):
            continue
        count = len(digits.replace("_", ""))
        text = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[base]
        if base != 10:
            text = text.rjust(count, "0")
        if digits.islower():
            text = text.lower()
        prefix = (width or "") + "'" + signed + base_letter
        edits.append((m.start(), m.end(), prefix + text))
    return edits


def matching_paren(code, open_index):
    depth = 0
    for k in range(open_index, len(code)):
        if code[k] == "(":
            depth += 1
        elif code[k] == ")":
            depth -= 1
            if depth == 0:
                return k
    return None


def sites_invert_condition(code, line):
    edits = []
    for m in re.finditer(r"\bif\s*\(", code):
        open_index = m.end() - 1
        close = matching_paren(code, open_index)
        if close is None:
            continue
        condition = line[open_index + 1:close]
        edits.append((open_index, close + 1, "(!(" + condition + "))"))
    return edits


OPERAND = re.compile(r"\$?\w+(?:'|::\w+)*")


def operand_end(code, i):
    """End of the operand that starts at i, or None if it is not a simple one."""
    while i < len(code) and code[i] == " ":
        i += 1
    m = OPERAND.match(code, i)
    if m:
        k = m.end()
        if code.startswith("'(", k - 1) or code[k:k + 1] == "(":
            close = matching_paren(code, k if code[k:k + 1] == "(" else k)
            if close is None:
                return None
            k = close + 1
    elif code[i:i + 1] == "(":
        close = matching_paren(code, i)
        if close is None:
            return None
        k = close + 1
    else:
        return None
    while True:
        if code[k:k + 1] == "[":
            depth = 0
            for j in range(k, len(code)):
                depth += {"[": 1, "]": -1}.get(code[j], 0)
                if depth == 0:
                    k = j + 1
                    break
            else:
                return None
        elif m2 := re.match(r"\.\w+", code[k:]):
            k += m2.end()
        else:
            return k


def sites_drop_term(code):
    edits = []
    for i, _, _ in sites_swap_add_sub(code):
        end = operand_end(code, i + 1)
        if end is None:
            continue
        rest = code[end:].lstrip()
        if rest[:1] in ("*", "/", "%") or rest[:2] in ("<<", ">>", "**"):
            continue
        if re.match(r"[\w(]", rest[:1]):
            continue
        start = i
        while start > 0 and code[start - 1] == " ":
            start -= 1
        edits.append((start, end, ""))
    return edits


def sites_swap_and_or(code):
    edits = []
    for m in re.finditer(r"&&|\|\||&|\|", code):
        i, text = m.start(), m.group()
        before, after = code[i - 1:i], code[m.end():m.end() + 1]
        if len(text) == 1 and (char_in(before, "&|") or char_in(after, "&|=")
                               or not operand_ends_before(code, i)):
            continue
        edits.append((i, m.end(), {"&&": "||", "||": "&&", "&": "|", "|": "&"}[text]))
    return edits


def rtl_sites(code, line):
    if skipped_rtl_line(code):
        return {}
    values = blank_ranges(code)
    sites = {
        "swap-add-sub": sites_swap_add_sub(values),
        "flip-compare": sites_flip_compare(code),
        "const-plus-one": sites_const_plus_one(values),
        "invert-condition": sites_invert_condition(code, line),
        "drop-term": sites_drop_term(values),
        "swap-and-or": sites_swap_and_or(code),
    }
    return {name: edits for name, edits in sites.items() if edits}


# Constraint operators

def format_mhz(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text


def lpf_sites(line, free_pins):
    """free_pins(site) gives the free pins of the bank of a site, or None without a pin database."""
    code = line.split("#", 1)[0]
    sites = {}
    if m := re.search(r"IO_TYPE=(\w+)", code):
        sites["change-io-type"] = [(m.start(1), m.end(1), other) for other in IO_TYPES if other != m[1]]
    if m := re.search(r"^\s*FREQUENCY\s+(?:NET|PORT)\s+\"[^\"]+\"\s+([\d.]+)\s+MHZ", code):
        value = float(m[1])
        sites["change-frequency"] = [(m.start(1), m.end(1), format_mhz(value * 2)),
                                     (m.start(1), m.end(1), format_mhz(value / 2))]
    if m := re.search(r"^\s*LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"(\w+)\"", code):
        if free_pins is not None:
            pins = free_pins(m[1])
            if pins:
                sites["move-locate"] = [(m.start(1), m.end(1), pin) for pin in pins]
    return sites


# Flow operators

def flow_sites(line, path):
    code = line.split("//" if path.endswith(".vlt") else "#", 1)[0]
    sites = {}
    if re.match(r"\s*lint_off\b", code):
        sites["drop-waiver"] = [(0, len(line), "")]
        return sites
    flags = []
    for m in re.finditer(r"(?<=\s)(--?[A-Za-z][\w-]*)(?=\s|$)", code):
        following = code[m.end():].split()
        if not following or following[0].startswith("-") or following[0] == "\\":
            flags.append((m.start(), m.end(), ""))
    if flags:
        sites["drop-flag"] = flags
    if m := re.search(r"--freq\s+([\d.]+)", code):
        value = float(m[1])
        sites["change-target"] = [(m.start(1), m.end(1), format_mhz(value * 2)),
                                  (m.start(1), m.end(1), format_mhz(value / 2))]
    return sites
