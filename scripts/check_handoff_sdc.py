#!/usr/bin/env python3
# Hand-off functional SDC check

import sys
from collections import Counter
from pathlib import Path

SCAN_CONTROLS = ("scan_en", "test_mode")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
PATH_OPTIONS = ("-from", "-rise_from", "-fall_from", "-to", "-rise_to", "-fall_to",
                "-through", "-rise_through", "-fall_through")
START_OPTIONS = ("-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through")
OBJECT_COMMANDS = ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins")


class Unreadable(Exception):
    pass


def closing(text, start, opening, close):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if opening == "[" and char == "{":
            index = closing(text, index, "{", "}") + 1
            continue
        if char == opening:
            depth += 1
        elif char == close:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Unreadable(f"no closing {close}")


# Split one command into Tcl words
def split_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char in "{[":
            end = closing(text, index, char, "}" if char == "{" else "]")
            words.append(("brace" if char == "{" else "command", text[index + 1:end]))
            index = end + 1
            if index < len(text) and not text[index].isspace():
                raise Unreadable(f"extra characters after {text[end]}")
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[index:end]
        if any(mark in word for mark in '[]{}"$\\;'):
            raise Unreadable(f"word {word} needs substitution")
        words.append(("bare", word))
        index = end
    return words


def number(word):
    kind, text = word
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{text} is not a number") from None


def name(word):
    kind, text = word
    if kind == "command":
        raise Unreadable(f"[{text}] where a name belongs")
    return text


# Objects of an argument, as (kind, name) pairs
def objects(word):
    kind, text = word
    if kind != "command":
        raise Unreadable(f"{text} where an object list belongs")
    inner = split_words(text)
    if not inner or inner[0][0] != "bare":
        raise Unreadable(f"[{text}] is no object command")
    command = inner[0][1]
    if command == "list":
        return [item for word in inner[1:] for item in objects(word)]
    if command not in OBJECT_COMMANDS or len(inner) != 2 or inner[1][0] == "command":
        raise Unreadable(f"[{text}] is no object command")
    names = inner[1][1].split()
    if not names:
        raise Unreadable(f"[{text}] names nothing")
    return [(command[4:], item) for item in names]


def clock_reference(word):
    if word[0] == "command":
        return objects(word)
    return [("clocks", item) for item in name(word).split()]


# Options of each command: None for a flag, else how to read its value
COMMANDS = {
    "current_design": ({}, [name]),
    "create_clock": ({"-name": name, "-period": number, "-waveform": name, "-add": None}, [objects]),
    "set_propagated_clock": ({}, [objects]),
    "set_clock_uncertainty": ({"-setup": None, "-hold": None}, [number, clock_reference]),
    "set_input_delay": ({"-clock": objects, "-reference_pin": objects, "-min": None, "-max": None,
                         "-rise": None, "-fall": None, "-add_delay": None, "-clock_fall": None,
                         "-network_latency_included": None, "-source_latency_included": None},
                        [number, objects]),
    "set_load": ({"-pin_load": None, "-wire_load": None, "-min": None, "-max": None,
                  "-subtract_pin_load": None}, [number, objects]),
    "set_driving_cell": ({"-lib_cell": name, "-library": name, "-pin": name, "-from_pin": name,
                          "-input_transition_rise": number, "-input_transition_fall": number,
                          "-rise": None, "-fall": None, "-min": None, "-max": None}, [objects]),
    "set_case_analysis": ({}, [name, objects]),
    "set_timing_derate": ({"-early": None, "-late": None, "-cell_delay": None, "-net_delay": None,
                           "-cell_check": None, "-data": None, "-clock": None, "-rise": None,
                           "-fall": None}, [number, objects]),
    "set_false_path": ({"-setup": None, "-hold": None, "-rise": None, "-fall": None,
                        "-reset_path": None}, []),
    "set_max_delay": ({"-ignore_clock_latency": None, "-rise": None, "-fall": None,
                       "-reset_path": None}, [number]),
    "set_multicycle_path": ({"-setup": None, "-hold": None, "-start": None, "-end": None,
                             "-rise": None, "-fall": None, "-reset_path": None}, [number]),
}
COMMANDS["set_output_delay"] = COMMANDS["set_input_delay"]
COMMANDS["set_min_delay"] = COMMANDS["set_max_delay"]
for exception in EXCEPTIONS:
    COMMANDS[exception][0].update({option: objects for option in PATH_OPTIONS})

# Arguments that a command may leave out
OPTIONAL_LAST = {"create_clock", "set_timing_derate"}


def is_option(word):
    if word[0] != "bare" or not word[1].startswith("-"):
        return False
    try:
        float(word[1])
        return False
    except ValueError:
        return True


# Read a command's options and arguments
def parse_command(words):
    command = words[0][1] if words[0][0] == "bare" else None
    if command not in COMMANDS:
        raise Unreadable(f"unknown command {words[0][1]}")
    options, arguments = COMMANDS[command]
    found = []
    rest = []
    index = 1
    while index < len(words):
        word = words[index]
        if is_option(word):
            if word[1] not in options:
                raise Unreadable(f"unknown option {word[1]} of {command}")
            reader = options[word[1]]
            if reader is None:
                found.append((word[1], None))
                index += 1
            else:
                if index + 1 >= len(words):
                    raise Unreadable(f"{word[1]} has no value")
                found.append((word[1], reader(words[index + 1])))
                index += 2
        else:
            rest.append(word)
            index += 1
    least = len(arguments) - (1 if command in OPTIONAL_LAST else 0)
    if not least <= len(rest) <= len(arguments):
        raise Unreadable(f"{command} takes {len(arguments)} arguments, not {len(rest)}")
    values = [reader(word) for reader, word in zip(arguments, rest)]
    return command, found, values


# Join continued lines and parse every command of a file
def read_sdc(path):
    commands = []
    unreadable = []
    lines = Path(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        first = index + 1
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index]
        index += 1
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        try:
            words = split_words(stripped)
            commands.append((first, stripped) + parse_command(words))
        except Unreadable as reason:
            unreadable.append((first, stripped, str(reason)))
    return commands, unreadable


# Exception as a comparable key and a short label
def exception_key(command, found, values):
    flags = tuple(sorted(option for option, value in found if value is None))
    ends = tuple(sorted((option, tuple(sorted(value))) for option, value in found
                        if value is not None and "through" not in option))
    through = tuple((option, tuple(sorted(value))) for option, value in found
                    if value is not None and "through" in option)
    return command, flags, tuple(values), ends, through


def kind_of(key):
    return " ".join((key[0],) + key[1])


def describe(key):
    command, flags, values, ends, through = key
    words = [kind_of(key)] + ["%g" % value for value in values]
    starts = tuple(end for end in ends if "from" in end[0])
    finishes = tuple(end for end in ends if "from" not in end[0])
    for option, items in starts + through + finishes:
        kinds = sorted({kind for kind, item in items})
        first = items[0][1]
        more = f" and {len(items) - 1} more" if len(items) > 1 else ""
        words.append(f"{option} {'/'.join(kinds)} {first}{more}")
    return " ".join(words)


def main(arguments):
    if len(arguments) != 2:
        print("FAIL usage: check_handoff_sdc.py HANDOFF_SDC REFERENCE_SDC")
        return 2
    handoff, reference = arguments
    print(f"Hand-off SDC check of {handoff}")
    print(f"  reference {reference}")
    failures = 0
    checks = 0

    def check(condition, message):
        nonlocal failures, checks
        checks += 1
        print(f"  {'pass' if condition else 'FAIL'}  {message}")
        if not condition:
            failures += 1

    # Parse both files
    parsed = {}
    for role, path in (("hand-off", handoff), ("reference", reference)):
        try:
            commands, unreadable = read_sdc(path)
        except (OSError, UnicodeDecodeError) as error:
            check(False, f"{role} SDC {path} cannot be read ({error})")
            continue
        for line, text, reason in unreadable:
            print(f"  FAIL  {path} line {line}: cannot parse ({reason}): {text[:160]}")
        check(not unreadable, f"{role} SDC: {len(commands)} commands parsed, {len(unreadable)} unparsed")
        designs = {values[0] for line, text, command, found, values in commands if command == "current_design"}
        clocks = [values for line, text, command, found, values in commands if command == "create_clock"]
        check(len(designs) == 1 and clocks,
              f"{role} SDC names one design ({' '.join(sorted(designs)) or 'none'}) and {len(clocks)} clocks")
        parsed[role] = commands
    if len(parsed) < 2:
        print(f"FAIL hand-off SDC {handoff}: {failures} of {checks} checks failed")
        return 1
    designs = {role: [values[0] for line, text, command, found, values in commands if command == "current_design"]
               for role, commands in parsed.items()}
    check(designs["hand-off"] == designs["reference"], "both files are of the same design")

    # Hold the scan controls at 0
    commands = parsed["hand-off"]
    for control in SCAN_CONTROLS:
        held = [values[0] for line, text, command, found, values in commands
                if command == "set_case_analysis" and ("ports", control) in values[1]]
        if not held:
            check(False, f"no set_case_analysis 0 on {control}")
        else:
            zero = all(value in ("0", "zero") for value in held)
            check(zero, f"set_case_analysis 0 on {control}" if zero else
                  f"set_case_analysis {' and '.join(held)} on {control}, not 0")

    # Look for whole clocks and scan controls in the exceptions
    whole_clock = []
    from_control = []
    for line, text, command, found, values in commands:
        if command not in EXCEPTIONS:
            continue
        label = kind_of(exception_key(command, found, values))
        for option, items in found:
            if items is None:
                continue
            for kind, item in items:
                if kind == "clocks":
                    whole_clock.append(f"{label} at line {line} names a whole clock: {option} {item}")
                elif option in START_OPTIONS and item in SCAN_CONTROLS:
                    verb = "starts from" if "from" in option else "passes through"
                    from_control.append(f"{label} at line {line} {verb} {item}")
    for finding in whole_clock + from_control:
        print(f"  FAIL  {finding}")
    check(not whole_clock, f"no exception names a whole clock ({len(whole_clock)} found)")
    check(not from_control, f"no exception starts from or passes through scan_en or test_mode ({len(from_control)} found)")

    # Compare the exceptions with the reference's
    keys = {role: Counter(exception_key(command, found, values)
                          for line, text, command, found, values in commands if command in EXCEPTIONS)
            for role, commands in parsed.items()}
    only_handoff = keys["hand-off"] - keys["reference"]
    only_reference = keys["reference"] - keys["hand-off"]
    kinds = sorted({kind_of(key) for counter in keys.values() for key in counter})
    print(f"  {'exception':40} {'hand-off':>9} {'reference':>10}")
    for kind in kinds:
        counts = [sum(number for key, number in keys[role].items() if kind_of(key) == kind)
                  for role in ("hand-off", "reference")]
        print(f"  {kind:40} {counts[0]:9} {counts[1]:10}")
    print(f"  {'all':40} {sum(keys['hand-off'].values()):9} {sum(keys['reference'].values()):10}")
    for key in sorted(keys["hand-off"] | keys["reference"]):
        where = "both" if key not in only_handoff and key not in only_reference else \
            "hand-off only" if key in only_handoff else "reference only"
        print(f"    {where:15} {describe(key)}")
    check(not only_handoff and not only_reference,
          f"exceptions match the reference ({sum(only_handoff.values())} in the hand-off SDC only, "
          f"{sum(only_reference.values())} in the reference only)")

    if failures:
        print(f"FAIL hand-off SDC {handoff}: {failures} of {checks} checks failed")
        return 1
    print(f"PASS hand-off SDC {handoff}: {checks} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
