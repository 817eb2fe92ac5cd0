#!/usr/bin/env python3
# ==============================================================================
# remove_reset.py : copy the RTL with one register's reset taken out
# ==============================================================================

import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and remove the reset of one register")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--work", required=True, help="folder for the copy")
    parser.add_argument("--file", default="result_queue.sv")
    parser.add_argument("--register", default="res_valid")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    shutil.copytree(arguments.rtl, arguments.work)
    path = os.path.join(arguments.work, arguments.file)
    with open(path) as handle:
        text = handle.read()

    # if (!rst_n) begin REG <= 0; end else if (...) begin  ->  if (...) begin
    pattern = (r"if \(!rst_n\) begin\s*" + re.escape(arguments.register) +
               r" <= 1'b0;\s*end else (if \([^)]*\) begin)")
    text, count = re.subn(pattern, r"\1", text)
    if count != 1:
        print(f"error: no single reset of {arguments.register} found in {arguments.file}")
        return 2
    with open(path, "w") as handle:
        handle.write(text)
    print(f"reset of {arguments.register} removed in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
