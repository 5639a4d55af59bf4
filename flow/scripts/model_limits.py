import re
import sys

TRANSITION_LIMIT = 320.0  # ps, the kit's max_transition in every corner
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
SUPPLY_PIN = re.compile(r'^    pin\("(VDD|VSS)"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n', re.M)


def table(text, name):
    """Index and values of the first table of this name in a pin's text."""
    match = re.search(name + r'\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', text)
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")], [float(value) for value in match.group(2).split(",")]


def limit_load(text):
    """Largest load whose rising and falling transitions stay within the limit, by linear steps."""
    loads = None
    worst = None
    for name in ("rise_transition", "fall_transition"):
        found = table(text, name)
        if found is None:
            continue
        loads, values = found
        worst = values if worst is None else [max(a, b) for a, b in zip(worst, values)]
    if worst is None:
        return None
    if worst[0] > TRANSITION_LIMIT:
        return loads[0]
    for index in range(1, len(loads)):
        if worst[index] > TRANSITION_LIMIT:
            share = (TRANSITION_LIMIT - worst[index - 1]) / (worst[index] - worst[index - 1])
            return loads[index - 1] + share * (loads[index] - loads[index - 1])
    return loads[-1]


def finish(path):
    with open(path) as stream:
        text = stream.read()

    generator = "(flow/scripts/write_views.tcl)"
    if generator not in text.split("\n", 1)[0]:
        sys.exit(f"model_limits: {path} does not open with its generator line")
    text = text.replace(generator, "(flow/scripts/write_views.tcl, flow/scripts/model_limits.py)", 1)

    # OPERATING CONDITIONS AND SUPPLIES
    voltage = re.search(r"nom_voltage\s*: ([0-9.]+);", text).group(1)
    temperature = re.search(r"nom_temperature\s*: ([0-9.-]+);", text).group(1)
    library = re.search(r"^library \(([^)]+)\)", text, re.M).group(1)
    conditions = (
        f"  voltage_map (VDD, {voltage});\n"
        f"  voltage_map (VSS, 0.0);\n"
        f"  operating_conditions ({library}) {{\n"
        f"    process : 1.0;\n"
        f"    temperature : {temperature};\n"
        f"    voltage : {voltage};\n"
        f"  }}\n"
        f"  default_operating_conditions : {library};\n"
        f"  default_max_transition : {TRANSITION_LIMIT:g};\n"
    )
    text, count = re.subn(r"(^\s*nom_voltage\s*: [0-9.]+;\n)", lambda m: m.group(1) + conditions, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"model_limits: no nom_voltage in {path}")

    # The model writer gives the supplies as plain inputs.
    def supply(match):
        kind = "primary_power" if match.group(1) == "VDD" else "primary_ground"
        return f'    pg_pin("{match.group(1)}") {{\n      voltage_name : {match.group(1)};\n      pg_type : {kind};\n    }}\n'

    text, count = SUPPLY_PIN.subn(supply, text)
    if count != 2:
        sys.exit(f"model_limits: {count} supply pins in {path}, expected VDD and VSS")

    # PIN LIMITS
    # Inputs take the kit's transition limit, since each drives kit cells. An output may drive
    # the load at which its slowest transition reaches that limit.
    def limits(match):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction : (\w+);", body).group(1)
        added = "      related_power_pin : VDD;\n      related_ground_pin : VSS;\n"
        if direction == "input":
            added += f"      max_transition : {TRANSITION_LIMIT:g};\n"
        elif direction == "output":
            load = limit_load(body)
            if load is not None:
                added += f"      max_capacitance : {load:.2f};\n"
        else:
            sys.exit(f"model_limits: pin {name} is {direction} in {path}")
        body = re.sub(r"(      capacitance : [0-9.]+;\n)", lambda m: m.group(1) + added, body, count=1)
        return f'    pin("{name}") {{\n{body}    }}\n'

    text, count = PIN.subn(limits, text)
    if count == 0:
        sys.exit(f"model_limits: no pins in {path}")

    with open(path, "w") as stream:
        stream.write(text)
    print(f"model_limits: {path}: {count} pins limited, VDD and VSS as supply pins")


for model in sys.argv[1:]:
    finish(model)
