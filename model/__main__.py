import argparse
import sys

from . import cases, check

parser = argparse.ArgumentParser(prog="python3 -m model")
commands = parser.add_subparsers(dest="command", required=True)
check_command = commands.add_parser("check", help="check the design bounds over the accepted allocations")
check_command.add_argument("--samples", type=int, default=1500)
check_command.add_argument("--seed", type=int, default=1)
cases_command = commands.add_parser("cases", help="write the testbench cases")
cases_command.add_argument("--lanes", type=int, default=4)
cases_command.add_argument("--output", default="tests/cases/cases.hex")
show_command = commands.add_parser("show", help="list each case's RU entry lanes and colliding beats")
show_command.add_argument("--lanes", type=int, default=4)
arguments = parser.parse_args()

if arguments.command == "check":
    sys.exit(0 if check.run(arguments.samples, arguments.seed) else 1)
if arguments.command == "show":
    cases.show(arguments.lanes)
else:
    cases.write(arguments.output, arguments.lanes)
