# Parasitics of the hand-off views: capacitance unit and net capacitance in pF
corner    C_UNIT      nets   capacitance
slow        1.12    119564      1331.191
typ            1    119564      1188.563
fast        0.88    119564      1045.936
