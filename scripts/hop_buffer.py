"""python3 hop_buffer.py DEF INSTANCE PIN OUT: a faulty copy of a routed DEF in which the
hop net on INSTANCE/PIN passes through a new buffer beside the pin."""
import re
import sys

source, instance, pin, target = sys.argv[1:5]
text = open(source).read()

net_match = re.search(r"^\s*- (\S+)((?:(?!;).)*?)\( %s %s \)" % (re.escape(instance), re.escape(pin)),
                      text, re.M | re.S)
if not net_match:
    sys.exit("hop_buffer: no net on %s/%s" % (instance, pin))
net = net_match.group(1)

place = re.search(r"^\s*- %s mlsd_tile \+ \w+ \( (\d+) (\d+) \)" % re.escape(instance), text, re.M)
if not place:
    sys.exit("hop_buffer: %s is not placed" % instance)
x, y = int(place.group(1)), int(place.group(2))

# the buffer takes the tile pin off the net and drives it from a new net
start = net_match.start()
end = text.index(";", start)
block = text[start:end].replace("( %s %s )" % (instance, pin), "( hop_case_buffer A )")
text = text[:start] + block + text[end:]

components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
count = int(components.group(1)) + 1
line = "    - hop_case_buffer BUFx2_ASAP7_75t_R + PLACED ( %d %d ) N ;\n" % (x - 2000, y)
text = text[:components.start()] + "COMPONENTS %d ;\n" % count + line + text[components.end() + 1:]

nets = re.search(r"^NETS (\d+) ;", text, re.M)
count = int(nets.group(1)) + 1
line = "    - hop_case_net ( hop_case_buffer Y ) ( %s %s ) + USE SIGNAL ;\n" % (instance, pin)
text = text[:nets.start()] + "NETS %d ;\n" % count + line + text[nets.end() + 1:]

open(target, "w").write(text)
