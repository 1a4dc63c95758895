# Level facts
import argparse
import json
import re
import sys

SRAM = re.compile(r"RM_IHPSG13_2P_\w+")


def fail(message):
    print(f"level_facts: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def design_of(folder, level):
    path = f"{folder}/{level}.json"
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    if not isinstance(design, dict) or not isinstance(design.get("top"), str) or not isinstance(design.get("macros"), list):
        fail(f"{path} has no top module or no macros list")
    srams = [name for name in design["macros"] if isinstance(name, str) and SRAM.fullmatch(name)]
    if len(srams) != 1:
        fail(f"{path} names {len(srams)} SRAM macros (RM_IHPSG13_2P_*), not one")
    return design["top"], srams[0]


parser = argparse.ArgumentParser(description="Print a level's role, partition level, module, SRAM and partition module.")
parser.add_argument("level")
parser.add_argument("--designs", default="designs")
arguments = parser.parse_args()
level = arguments.level

# Take the role from the name
if level.startswith("stream_partition"):
    role = "partition"
elif level.startswith("concentrator"):
    role = "top"
else:
    fail(f"level {level} starts with neither stream_partition nor concentrator")
partition = level.replace("concentrator", "stream_partition", 1)

# Take the module and SRAM from the design files. A top's SRAM must be its
# partition's, since sign-off reads the SRAM views from the top's file.
module, sram = design_of(arguments.designs, level)
partition_module, partition_sram = design_of(arguments.designs, partition)
if partition_sram != sram:
    fail(f"{level} names {sram} and its partition level {partition} names {partition_sram}")
print(role, partition, module, sram, partition_module)
