#!/usr/bin/env python3
# ==============================================================================
# sram_check_derate.py  Sign of the SRAM setup and hold constraints
# ==============================================================================
# The constraints derate the SRAM checks by 0.90 early and 1.10 late. That is
# pessimistic only while every hold constraint is at most 0 and every setup
# constraint at least 0, which this script holds the Liberty files to.
import re
import sys

VALUES = re.compile(r'values\s*\(([^)]*)\)', re.S)
KIND = re.compile(r'timing_type\s*:\s*"?(setup|hold)_(rising|falling)"?\s*;')


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth < 0:
                return index
    return len(text)


def check(path):
    text = open(path).read()
    counts = {'setup': 0, 'hold': 0}
    problems = []
    for match in KIND.finditer(text):
        kind = match.group(1)
        body = text[match.end():group_end(text, match.end())]
        tables = VALUES.findall(body)
        if not tables:
            problems.append(f'{kind} group at offset {match.start()} has no values')
            continue
        for table in tables:
            for number in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', table):
                value = float(number)
                counts[kind] += 1
                if kind == 'hold' and value > 0:
                    problems.append(f'hold constraint {value} at offset {match.start()} is positive')
                if kind == 'setup' and value < 0:
                    problems.append(f'setup constraint {value} at offset {match.start()} is negative')
    for kind in counts:
        if counts[kind] == 0:
            problems.append(f'no {kind} constraint found')
    return counts, problems


def main(paths):
    if not paths:
        print('SRAM DERATE FAIL: no Liberty file named')
        return 1
    failed = 0
    for path in paths:
        try:
            counts, problems = check(path)
        except OSError as error:
            print(f'{path}: {error}')
            failed += 1
            continue
        print(f'{path}: {counts["setup"]} setup and {counts["hold"]} hold values')
        for problem in problems:
            print(f'{path}: {problem}')
        failed += bool(problems)
    print('SRAM DERATE FAIL' if failed else 'SRAM DERATE PASS: setup values at least 0, hold values at most 0')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
