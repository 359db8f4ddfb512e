#!/usr/bin/env python3
"""Write tones.hex, the bench's table of the 2,048 tones.

Each line holds A_I, A_Q, G_I, G_Q and a noise amplitude, 16 bits each, for the
tone at address {feedline, lane, tone}. IQ = A + G * (f_tone - f_res).
"""
import math
import random

random.seed(2048)
lines = []
for address in range(2048):
    tone = address % 256
    noise = 0
    if tone == 13:
        # empty tone: no resonance, noise only
        a_i, a_q, g_i, g_q, noise = 0, 0, 0, 0, 6
    elif tone == 100:
        # I clips to full scale in both halves
        a_i, a_q, g_i, g_q = 0, 1500, 2000, 12
    elif tone == 200:
        # 20 dB below the others
        a_i, a_q, g_i, g_q = 300, -200, 1, -2
    else:
        angle = random.uniform(0, 2 * math.pi)
        size = random.uniform(14, 22)
        g_i = round(size * math.cos(angle))
        g_q = round(size * math.sin(angle))
        a_i = random.randint(-6000, 6000)
        a_q = random.randint(-6000, 6000)
        if tone % 8 == 5:
            noise = 3
    fields = [a_i, a_q, g_i, g_q, noise]
    lines.append("".join(f"{value & 0xffff:04x}" for value in fields))

with open("tones.hex", "w") as out:
    out.write("\n".join(lines) + "\n")
