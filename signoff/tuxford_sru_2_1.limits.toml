# Tuxford-SRU release 2.1 power goal, from the specification. Every other limit of release 2.1 is that of the
# 1,188 MHz grade, which its configuration includes beside this file.
kind = "block"
kit = "asap7"

# Power at the workload at 0.8417 ns, at least 10% below the 96.1 mW of release 2.0
[[goal]]
figure = "power_mw"
max = 86.0
