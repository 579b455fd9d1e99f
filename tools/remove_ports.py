#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"^\s*module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = header.span(1)
    text = text[:start] + kept + text[end:]

    body_end = text.index("endmodule", start)
    body = text[start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no single output declaration of {port} in {top}")
    text = text[:start] + body + text[body_end:]

    with open(copy, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
