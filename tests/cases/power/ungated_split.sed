# Edits the gating summary of release 2.0's synthesis log so that its 430 ungated bits split as
# 44 in small sets and 386 untimed (make power-ungated-case).
s/ 40 bits / 44 bits /
s/ 390 with / 386 with /
