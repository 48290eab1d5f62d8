# Parasitics of the hand-off views: capacitance unit and net capacitance in pF
corner    C_UNIT      nets   capacitance
slow        1.12    116026      1325.698
typ            1    116026      1183.659
fast        0.88    116026      1041.620
