# Parasitics of the hand-off views: capacitance unit and net capacitance in pF
corner    C_UNIT      nets   capacitance
slow        1.12    119696      1332.840
typ            1    119696      1190.036
fast        0.88    119696      1047.232
