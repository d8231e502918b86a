import argparse
import re
from collections import defaultdict


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',')]


def table(indent, name, template, indexes, rows):
    lines = [f'{indent}{name}({template}) {{']
    for axis, values in enumerate(indexes, 1):
        lines.append(f'{indent}  index_{axis}("' + ', '.join(f'{value:.5f}' for value in values) + '");')
    if len(rows) == 1:
        lines.append(f'{indent}  values("' + ', '.join(f'{value:.5f}' for value in rows[0]) + '");')
    else:
        lines.append(f'{indent}  values( \\')
        for number, row in enumerate(rows):
            end = ', \\' if number < len(rows) - 1 else ');'
            lines.append(f'{indent}    "' + ', '.join(f'{value:.5f}' for value in row) + '"' + end)
    lines.append(f'{indent}}}')
    return lines


def read_model(path):
    tables = {}
    pin = None
    timing_type = None
    pattern = (r'pin\("([^"]+)"\)|timing_type : (\w+);|(\w+)\((scalar|template_\d+)\) \{\s*'
               r'(?:index_1\(([^)]*)\);\s*)?values\(([^)]*)\);')
    for match in re.finditer(pattern, open(path).read()):
        if match.group(1):
            pin = match.group(1)
        elif match.group(2):
            timing_type = match.group(2)
        else:
            index = numbers(match.group(5)) if match.group(5) else None
            tables[(pin, timing_type, match.group(3))] = (index, numbers(match.group(6)))
    return tables


def read_checks(path):
    checks = defaultdict(dict)
    for line in open(path):
        clock_slew, data_slew, pin, edge, setup, hold = line.split('\t')
        checks[(pin, edge)][(float(clock_slew), float(data_slew))] = (float(setup), float(hold))
    return checks


def margin(grid, clock_slew, data_slew, smallest, position):
    # measured along the two edges of the grid only, through the smallest slew
    return (grid[(clock_slew, smallest)][position] + grid[(smallest, data_slew)][position]
            - grid[(smallest, smallest)][position])


def main():
    parser = argparse.ArgumentParser(description='joins the models written at each clock-pin slew and the checks '
                                     'measured at each clock-pin and data-pin slew into one view')
    parser.add_argument('--models', required=True, help='a model, with {slew} for its clock-pin slew')
    parser.add_argument('--slews', required=True, type=lambda text: [float(value) for value in text.split()])
    parser.add_argument('--checks', required=True)
    parser.add_argument('--library', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    slews = args.slews
    smallest = slews[0]
    models = {slew: read_model(args.models.format(slew=f'{slew:g}')) for slew in slews}
    checks = read_checks(args.checks)
    axis = '"' + ', '.join(f'{value:.5f}' for value in slews) + '"'

    source = open(args.models.format(slew=f'{smallest:g}')).read().split('\n')
    out = []
    pin = None
    timing_type = None
    skip = 0
    for number, line in enumerate(source):
        if skip:
            skip -= 1
            continue
        stripped = line.strip()
        if stripped.startswith('library ('):
            out.append(f'library ({args.library}) {{')
            continue
        if stripped.startswith('lu_table_template(template_1)'):
            loads = re.search(r'index_1\(([^)]*)\)', source[number + 2]).group(1)
            out += ['  lu_table_template(clock_slew_load) {',
                    '    variable_1 : input_net_transition;',
                    '    variable_2 : total_output_net_capacitance;',
                    f'    index_1({axis});',
                    f'    index_2({loads});',
                    '  }',
                    '  lu_table_template(clock_slew) {',
                    '    variable_1 : input_net_transition;',
                    f'    index_1({axis});',
                    '  }',
                    '  lu_table_template(data_clock_slew) {',
                    '    variable_1 : constrained_pin_transition;',
                    '    variable_2 : related_pin_transition;',
                    f'    index_1({axis});',
                    f'    index_2({axis});',
                    '  }']
            out.append(line)
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*timing_type : (\w+);', line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'(\s*)(\w+)\((scalar|template_\d+)\) \{', line)
        if not match:
            out.append(line)
            continue

        end = number
        while source[end].strip() != '}':
            end += 1
        skip = end - number
        indent, name = match.group(1), match.group(2)
        key = (pin, timing_type, name)
        if timing_type in ('min_clock_tree_path', 'max_clock_tree_path'):
            out += table(indent, name, 'clock_slew', [slews], [[models[slew][key][1][0] for slew in slews]])
        elif timing_type == 'rising_edge':
            rows = [models[slew][key][1] for slew in slews]
            out += table(indent, name, 'clock_slew_load', [slews, models[smallest][key][0]], rows)
        elif timing_type in ('setup_rising', 'hold_rising'):
            position = 0 if timing_type == 'setup_rising' else 1
            grid = checks.get((pin, 'rise' if name == 'rise_constraint' else 'fall'), {})
            try:
                rows = [[margin(grid, clock_slew, data_slew, smallest, position) for clock_slew in slews]
                        for data_slew in slews]
            except KeyError as missing:
                raise SystemExit(f'{args.out}: no {name} of {timing_type} at {pin} for the slews {missing}')
            out += table(indent, name, 'data_clock_slew', [slews, slews], rows)
        else:
            raise SystemExit(f'{args.out}: no slews for {name} of {timing_type} at {pin}')

    with open(args.out, 'w') as file:
        file.write('\n'.join(out) + '\n')


if __name__ == '__main__':
    main()
