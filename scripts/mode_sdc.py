# -----------------------------------------------------------------------------
# mode_sdc.py : constraint file of one sign-off mode
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import tomllib


def fail(text):
    print(f"mode_sdc: FAIL {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="print the SDC file of one mode of a sign-off configuration")
parser.add_argument("config", help="sign-off configuration, signoff/NAME.toml")
parser.add_argument("mode", help="mode name, func or shift")
arguments = parser.parse_args()

try:
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{arguments.config} cannot be read: {error}")

# The modes stand in the configuration's own file, never in an included one,
# so that each configuration names its constraints once.
modes = [mode for mode in config.get("mode", []) if mode.get("name") == arguments.mode]
if len(modes) != 1:
    fail(f"{arguments.config} has {len(modes)} modes named {arguments.mode}, not one")
files = modes[0].get("sdc", [])
if not isinstance(files, list) or len(files) != 1:
    fail(f"mode {arguments.mode} of {arguments.config} lists {files!r}, not one SDC file")
if not os.path.isfile(files[0]):
    fail(f"{files[0]}, the {arguments.mode} mode's file of {arguments.config}, is missing")

print(files[0])
