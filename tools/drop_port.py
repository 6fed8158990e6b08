"""drop_port.py MODULE PORT < netlist > netlist: turn an output port of a module into a wire"""
import re
import sys

module, port = sys.argv[1:3]
text = sys.stdin.read()

head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(module), text, re.S)
if not head:
    sys.exit("drop_port: no module %s" % module)
ports = [name.strip() for name in head.group(1).split(",")]
if port not in ports:
    sys.exit("drop_port: %s has no port %s" % (module, port))
ports.remove(port)
body_start = head.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# a netlist that also declares the port as a wire keeps that declaration alone
declaration = re.compile(r"^([ \t]*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;\n" % re.escape(port), re.M)
if re.search(r"^[ \t]*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), body, re.M):
    body, count = declaration.subn("", body, count=1)
else:
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";\n", body, count=1)
if not count:
    sys.exit("drop_port: no output declaration of %s" % port)

sys.stdout.write(text[:head.start(1)] + ", ".join(ports) + text[head.end(1):body_start] + body + text[body_end:])
