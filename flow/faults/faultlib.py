# Planted-fault table, anchors and operators

import csv
import difflib
import io
import json
import os
import re
import subprocess
import tempfile
import tokenize

COLUMNS = ['id', 'status', 'file', 'check', 'operator', 'line', 'context', 'original', 'faulty', 'occurrence',
           'seed', 'note']
STATUSES = ('active', 'equivalent', 'retired')
IODB = '/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'
PACKAGE = 'CABGA554'

OPERATORS = {
    'sv-invert-condition': 'condition of an if negated',
    'sv-swap-equality': '== and != exchanged',
    'sv-off-by-one': 'numeric literal one higher, or one lower at the top of its width',
    'sv-swap-add-sub': 'binary + and - exchanged',
    'sv-neighbour-signal': 'operand of a comparison replaced by the next signal declared with the same type',
    'sv-stuck-at-zero': "right-hand side of a one-line assignment replaced by '0",
    'py-invert-condition': 'condition of an if, elif or while negated',
    'py-swap-equality': '== and != exchanged',
    'py-off-by-one': 'integer literal one higher',
    'py-swap-add-sub': 'binary + and - exchanged',
    'lpf-frequency': 'FREQUENCY value halved',
    'lpf-locate-bank': 'LOCATE moved to an unused ball of the same bank and PIO letter',
    'lpf-io-type': 'IO_TYPE exchanged for another standard',
    'flow-option-value': 'numeric value of a tool option one higher',
}

IO_TYPE_SWAP = {'LVCMOS33': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVCMOS18': 'LVCMOS25', 'LVDS': 'LVCMOS25',
                'SSTL15_I': 'SSTL135_I', 'SSTL135_I': 'SSTL15_I'}


class FaultError(Exception):
    pass


# Table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise FaultError(f'{path}: columns are {reader.fieldnames}, expected {COLUMNS}')
        return list(reader)


def write_table(path, rows):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, COLUMNS, lineterminator='\n')
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def validate_table(rows):
    """Return a list of problems with the table as a whole."""
    problems = []
    for number, row in enumerate(rows, 1):
        expected = f'F{number:03d}'
        if row['id'] != expected:
            problems.append(f'row {number}: id {row["id"]}, expected {expected} (ids run on and are never reused)')
        if row['status'] not in STATUSES:
            problems.append(f'{row["id"]}: status {row["status"]!r} is none of {", ".join(STATUSES)}')
        if row['operator'] not in OPERATORS:
            problems.append(f'{row["id"]}: unknown operator {row["operator"]!r}')
        for column in ('file', 'check', 'line', 'original', 'faulty', 'occurrence', 'seed'):
            if not row[column]:
                problems.append(f'{row["id"]}: empty {column}')
        if row['original'] == row['faulty']:
            problems.append(f'{row["id"]}: faulty text equals the original')
        if row['status'] != 'active' and not row['note']:
            problems.append(f'{row["id"]}: {row["status"]} without a reason in the note')
    return problems


# Anchors

def previous_nonblank(lines, index):
    for earlier in range(index - 1, -1, -1):
        if lines[earlier].strip():
            return lines[earlier].strip()
    return ''


def locate(lines, anchor, context):
    """Indices of the lines that carry the anchor, narrowed by the context when the text repeats."""
    hits = [index for index, line in enumerate(lines) if line.strip() == anchor]
    if len(hits) > 1 and context:
        hits = [index for index in hits if context in previous_nonblank(lines, index)]
    return hits


def closest_line(lines, anchor):
    stripped = [line.strip() for line in lines]
    match = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.6)
    if not match:
        return None
    return stripped.index(match[0]) + 1, match[0]


def fragment_position(text, fragment, occurrence):
    position = -1
    for _ in range(occurrence):
        position = text.find(fragment, position + 1)
        if position < 0:
            return -1
    return position


def occurrence_of(text, fragment, position):
    """Which occurrence of fragment in text starts at position, counting overlapping ones."""
    count = 0
    start = text.find(fragment)
    while 0 <= start <= position:
        count += 1
        if start == position:
            return count
        start = text.find(fragment, start + 1)
    raise FaultError(f'{fragment!r} does not start at column {position} of {text!r}')


def apply_fault(text, row):
    """Return text with the row's fault applied, or raise FaultError when its anchor is lost."""
    lines = text.split('\n')
    hits = locate(lines, row['line'], row['context'])
    if len(hits) != 1:
        reason = 'not found' if not hits else f'found on {len(hits)} lines'
        hint = ''
        if not hits:
            near = closest_line(lines, row['line'])
            if near:
                hint = f'; closest is line {near[0]}: {near[1]!r}'
        raise FaultError(f'anchor {reason} in {row["file"]}{hint}')
    index = hits[0]
    line = lines[index]
    indent = line[:len(line) - len(line.lstrip())]
    body = line.strip()
    position = fragment_position(body, row['original'], int(row['occurrence']))
    if position < 0:
        raise FaultError(f'occurrence {row["occurrence"]} of {row["original"]!r} not on the anchor line')
    body = body[:position] + row['faulty'] + body[position + len(row['original']):]
    trailing = line[len(line.rstrip()):]
    lines[index] = indent + body + trailing
    return '\n'.join(lines), index + 1


# SystemVerilog candidates

SV_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//.*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<sized>\d[\d_]*\s*'[sS]?[dDbBhHoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<based>'[sS]?[dDbBhHoO][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<number>\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<system>\$\w+)
  | (?P<directive>`\w+)
  | (?P<op>===|!==|==|!=|<=|>=|<<<|>>>|<<|>>|&&|\|\||\+\+|--|\+=|-=|\+:|-:|->|::|[-+*/%<>=!~&|^?:;,.()\[\]{}\#@'])
""", re.X)

SV_DECLARATION = re.compile(r'^(?:(?:input|output|inout)\s+)?(logic|wire|reg|bit|\w+_t)\b(\s+signed)?\s*'
                            r'((?:\[[^\]]*\]\s*)*)([A-Za-z_].*)$')
SV_ASSIGNMENT = re.compile(r'^(assign\s+)?([A-Za-z_][\w.]*(?:\[[^\]]*\])*)\s*(<=|=)\s*(.+);$')
SV_NOT_ASSIGNMENT = {'for', 'if', 'return', 'localparam', 'parameter', 'int', 'genvar', 'else', 'case', 'while'}
SV_COMPARISONS = {'==', '!=', '<', '>', '>=', '<='}


def sv_tokens(code):
    tokens = []
    position = 0
    while position < len(code):
        match = SV_TOKEN.match(code, position)
        if not match:
            raise FaultError(f'cannot split {code!r} at column {position}')
        kind = match.lastgroup
        if kind not in ('space', 'comment'):
            tokens.append((kind, match.group(), match.start()))
        position = match.end()
    return tokens


def sv_code_lines(lines):
    """Yield (index, stripped code) for lines outside block comments, without trailing comments."""
    in_block = False
    for index, line in enumerate(lines):
        if in_block:
            if '*/' in line:
                in_block = False
            continue
        if '/*' in line:
            in_block = '*/' not in line.split('/*', 1)[1]
            continue
        body = line.strip()
        if not body or body.startswith('//') or body.startswith('`'):
            continue
        yield index, body


def sv_declarations(lines):
    """Map each signal to (type signature, order) for the neighbour operator."""
    signals = {}
    groups = {}
    scope = 0
    in_struct = False
    for _, body in sv_code_lines(lines):
        code = body.split('//', 1)[0].strip()
        if re.search(r'\b(function|task)\b', code.split('(')[0]):
            scope += 1
        if re.match(r'end(function|task)\b', code):
            scope -= 1
            continue
        if 'typedef struct' in code:
            in_struct = True
        if in_struct:
            if '}' in code:
                in_struct = False
            continue
        if scope:
            continue
        match = SV_DECLARATION.match(code)
        if not match:
            continue
        kind, signed, packed, rest = match.groups()
        if rest.split()[0] in ('function', 'automatic') or '(' in rest:
            continue
        for item in rest.rstrip(';,').split(','):
            item = item.strip()
            name_match = re.match(r'([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)', item)
            if not name_match:
                continue
            name, unpacked = name_match.groups()
            signature = (kind, bool(signed), re.sub(r'\s+', '', packed), re.sub(r'\s+', '', unpacked))
            groups.setdefault(signature, [])
            if name not in groups[signature]:
                groups[signature].append(name)
                signals[name] = signature
    return signals, groups


def sv_neighbour(name, signals, groups):
    if name not in signals:
        return None
    group = groups[signals[name]]
    if len(group) < 2:
        return None
    return group[(group.index(name) + 1) % len(group)]


def sv_literal_plus_one(text):
    sized = re.fullmatch(r"(\d[\d_]*)\s*'([sS]?)([dDbBhHoO])\s*([0-9a-fA-F_]+)", text)
    if sized:
        width, signed, base, digits = sized.groups()
        width = int(width.replace('_', ''))
        radix = {'d': 10, 'b': 2, 'h': 16, 'o': 8}[base.lower()]
        value = int(digits.replace('_', ''), radix)
        limit = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
        value = value + 1 if value < limit else value - 1
        if value < 0:
            return None
        if radix == 10:
            new_digits = str(value)
        else:
            new_digits = format(value, {2: 'b', 16: 'x', 8: 'o'}[radix]).zfill(len(digits.replace('_', '')))
            if digits.isupper():
                new_digits = new_digits.upper()
        return f"{width}'{signed}{base}{new_digits}"
    if re.fullmatch(r'\d[\d_]*', text):
        return str(int(text.replace('_', '')) + 1)
    return None


def is_zero_literal(text):
    text = text.replace('_', '').replace(' ', '')
    return text in ("'0", '0') or bool(re.fullmatch(r"\d*'[sS]?[dDbBhHoO]0+", text))


def sv_candidates(lines):
    """List (index, operator, column, original, faulty) for every fault that applies to a code line."""
    signals, groups = sv_declarations(lines)
    candidates = []
    for index, body in sv_code_lines(lines):
        try:
            tokens = sv_tokens(body)
        except FaultError:
            continue
        if not tokens:
            continue
        code_end = tokens[-1][2] + len(tokens[-1][1])
        depth = []
        for number, (kind, text, column) in enumerate(tokens):
            before = tokens[number - 1] if number else ('', '', -1)
            after = tokens[number + 1] if number + 1 < len(tokens) else ('', '', -1)
            in_bracket = '[' in depth
            in_paren = '(' in depth
            if text in ('(', '['):
                depth.append(text)
            elif text in (')', ']') and depth:
                depth.pop()
            if in_bracket:
                continue

            # swap equality
            if kind == 'op' and text in ('==', '!='):
                candidates.append((index, 'sv-swap-equality', column, text, '!=' if text == '==' else '=='))

            # swap binary plus and minus
            if kind == 'op' and text in ('+', '-'):
                binary = before[0] in ('name', 'number', 'sized', 'based') or before[1] in (')', ']')
                if binary:
                    candidates.append((index, 'sv-swap-add-sub', column, text, '-' if text == '+' else '+'))

            # bump numeric literals, but not cast widths
            if kind in ('number', 'sized') and after[1] != "'" and before[1] not in ('#',):
                changed = sv_literal_plus_one(text)
                if changed is not None:
                    candidates.append((index, 'sv-off-by-one', column, text, changed))

            # replace comparison operands
            if kind == 'op' and text in SV_COMPARISONS and (text != '<=' or in_paren):
                if before[0] == 'name' and (number < 2 or tokens[number - 2][1] not in ('.', '::')):
                    neighbour = sv_neighbour(before[1], signals, groups)
                    if neighbour:
                        candidates.append((index, 'sv-neighbour-signal', before[2], before[1], neighbour))
                follow = tokens[number + 2] if number + 2 < len(tokens) else ('', '', -1)
                if after[0] == 'name' and follow[1] not in ('(', '.', '[', "'", '::'):
                    neighbour = sv_neighbour(after[1], signals, groups)
                    if neighbour:
                        candidates.append((index, 'sv-neighbour-signal', after[2], after[1], neighbour))

            # negate if conditions closed on the same line
            if kind == 'name' and text == 'if' and after[1] == '(':
                level = 0
                for later in tokens[number + 1:]:
                    if later[1] == '(':
                        level += 1
                    elif later[1] == ')':
                        level -= 1
                        if level == 0:
                            start = after[2]
                            end = later[2] + 1
                            condition = body[start + 1:end - 1]
                            candidates.append((index, 'sv-invert-condition', start, body[start:end],
                                               f'(!({condition}))'))
                            break

        # zero one-line assignments
        code = body[:code_end]
        assignment = SV_ASSIGNMENT.match(code)
        if assignment and code.split()[0] not in SV_NOT_ASSIGNMENT:
            operator = assignment.group(3)
            right = assignment.group(4).strip()
            if not is_zero_literal(right):
                start = assignment.start(3)
                original = code[start:]
                candidates.append((index, 'sv-stuck-at-zero', start, original, f"{operator} '0;"))
    return candidates


# Python candidates

PY_KEYWORDS = {'and', 'or', 'not', 'in', 'is', 'if', 'else', 'return', 'lambda', 'yield', 'for', 'while', 'elif',
               'assert', 'del', 'import', 'from', 'with', 'as', 'await', 'print'}


def py_candidates(lines):
    candidates = []
    text = '\n'.join(lines)
    tokens = [token for token in tokenize.generate_tokens(io.StringIO(text).readline)
              if token.type not in (tokenize.NL, tokenize.NEWLINE, tokenize.COMMENT, tokenize.INDENT,
                                    tokenize.DEDENT, tokenize.ENCODING)]
    for number, token in enumerate(tokens):
        row, column = token.start
        line = lines[row - 1]
        indent = len(line) - len(line.lstrip())
        offset = column - indent
        before = tokens[number - 1] if number else None

        # swap equality
        if token.type == tokenize.OP and token.string in ('==', '!='):
            candidates.append((row - 1, 'py-swap-equality', offset, token.string,
                               '!=' if token.string == '==' else '=='))

        # swap binary plus and minus
        if token.type == tokenize.OP and token.string in ('+', '-') and before is not None:
            binary = ((before.type == tokenize.NAME and before.string not in PY_KEYWORDS)
                      or before.type in (tokenize.NUMBER, tokenize.STRING)
                      or before.string in (')', ']', '}'))
            if binary and before.end[0] == row:
                candidates.append((row - 1, 'py-swap-add-sub', offset, token.string,
                                   '-' if token.string == '+' else '+'))

        # bump integer literals
        if token.type == tokenize.NUMBER:
            value = token.string.replace('_', '')
            try:
                parsed = int(value, 0)
            except ValueError:
                parsed = None
            if parsed is not None:
                changed = hex(parsed + 1) if value.lower().startswith('0x') else str(parsed + 1)
                candidates.append((row - 1, 'py-off-by-one', offset, token.string, changed))

        # negate conditions that end on their own line
        if token.type == tokenize.NAME and token.string in ('if', 'elif', 'while') and offset == 0:
            level = 0
            for later in tokens[number + 1:]:
                if later.start[0] != row:
                    break
                if later.string in ('(', '[', '{'):
                    level += 1
                elif later.string in (')', ']', '}'):
                    level -= 1
                elif later.string == ':' and level == 0:
                    start = tokens[number + 1].start[1] - indent
                    end = later.start[1] - indent
                    condition = line.strip()[start:end].rstrip()
                    if condition and tokens[number + 1] is not later:
                        candidates.append((row - 1, 'py-invert-condition', start, condition, f'not ({condition})'))
                    break
    return candidates


# LPF candidates

def package_balls(iodb=IODB):
    with open(iodb) as handle:
        database = json.load(handle)
    metadata = {(item['row'], item['col'], item['pio']): item for item in database['pio_metadata']}
    balls = {}
    for ball, location in database['packages'][PACKAGE].items():
        item = metadata.get((location['row'], location['col'], location['pio']))
        if item is not None:
            balls[ball] = (item['bank'], location['pio'])
    return balls


def lpf_candidates(lines, rng, balls=None):
    candidates = []
    used = set(re.findall(r'SITE\s+"([A-Z]+[0-9]+)"', '\n'.join(line.split('#', 1)[0] for line in lines)))
    for index, line in enumerate(lines):
        body = line.strip()
        code = body.split('#', 1)[0]
        if not code.strip():
            continue

        # halve clock frequencies
        match = re.search(r'FREQUENCY\s+PORT\s+"[^"]+"\s+([0-9.]+)\s+MHz', code)
        if match:
            value = float(match.group(1))
            candidates.append((index, 'lpf-frequency', match.start(1), match.group(1), f'{value / 2:g}'))

        # move the ball within its bank
        match = re.search(r'SITE\s+"([A-Z]+[0-9]+)"', code)
        if match:
            if balls is None:
                balls = package_balls()
            ball = match.group(1)
            if ball in balls:
                bank, pio = balls[ball]
                choices = sorted(other for other, place in balls.items()
                                 if place == (bank, pio) and other not in used)
                if choices:
                    candidates.append((index, 'lpf-locate-bank', match.start(1), ball, rng.choice(choices)))

        # exchange I/O standards
        match = re.search(r'IO_TYPE=(\w+)', code)
        if match and match.group(1) in IO_TYPE_SWAP:
            candidates.append((index, 'lpf-io-type', match.start(1), match.group(1), IO_TYPE_SWAP[match.group(1)]))
    return candidates


# Flow script candidates

def flow_candidates(lines):
    candidates = []
    for index, line in enumerate(lines):
        body = line.strip()
        if not body or body.startswith('#'):
            continue
        for match in re.finditer(r'(?<!\S)--?[a-z][\w-]*\s+(\d+)\b', body):
            candidates.append((index, 'flow-option-value', match.start(1), match.group(1),
                               str(int(match.group(1)) + 1)))
    return candidates


def candidates_for(path, lines, rng):
    if path.endswith('.sv') or path.endswith('.v'):
        found = sv_candidates(lines)
    elif path.endswith('.py'):
        found = py_candidates(lines)
    elif path.endswith('.lpf'):
        found = lpf_candidates(lines, rng)
    elif path.endswith('.sh') or path.endswith('.tcl'):
        found = flow_candidates(lines)
    else:
        raise FaultError(f'{path}: no operators for this kind of file')
    return found


def make_row(path, lines, candidate):
    """Turn a candidate into table fields, or return None when its anchor would be ambiguous."""
    index, operator, column, original, faulty = candidate
    body = lines[index].strip()
    context = previous_nonblank(lines, index)
    if len(locate(lines, body, context)) != 1:
        return None
    return {'file': path, 'operator': operator, 'line': body, 'context': context, 'original': original,
            'faulty': faulty, 'occurrence': str(occurrence_of(body, original, column))}


# Build probes

def enclosing_module(lines, line_number):
    name = None
    for line in lines[:line_number]:
        match = re.match(r'\s*module\s+(\w+)', line)
        if match:
            name = match.group(1)
    return name


def sv_packages(root):
    found = []
    for folder, _, files in os.walk(os.path.join(root, 'rtl')):
        if os.path.join('wrappers', 'silicon') in folder:
            continue
        found += [os.path.join(folder, name) for name in files if name.endswith('_pkg.sv')]
    return sorted(found)


def build_probe(root, path, text, line_number):
    """Elaborate or compile the faulty file alone. Return None when it builds, else the error text."""
    if path.endswith('.py'):
        try:
            compile(text, path, 'exec')
        except SyntaxError as error:
            return f'syntax error: {error}'
        return None
    if not path.endswith('.sv'):
        return None
    lines = text.split('\n')
    module = enclosing_module(lines, line_number)
    if module is None:
        return 'no module encloses the fault'
    with tempfile.TemporaryDirectory() as scratch:
        faulty = os.path.join(scratch, os.path.basename(path))
        with open(faulty, 'w') as handle:
            handle.write(text)
        packages = [package for package in sv_packages(root)
                    if os.path.abspath(package) != os.path.abspath(os.path.join(root, path))]
        folders = []
        for folder in ('rtl/lib', 'rtl/shell', 'rtl/core/wrappers/fpga', 'rtl/core', 'rtl/top'):
            folders += ['-y', os.path.join(root, folder)]
        command = ['verilator', '--lint-only', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', module]
        command += packages + folders + ['+libext+.sv', faulty]
        result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR='/tmp'))
        if result.returncode != 0:
            errors = [line for line in result.stderr.splitlines() if line.startswith('%Error')]
            return '; '.join(errors[:3]) or result.stderr.strip()[-300:]
    return None
