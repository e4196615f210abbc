# Register arrays to flip-flops, word by word
# The flow's memory pass merges the write ports of an array into wide words (butterfly, 8 words of 10
# bits, became 2 of 40), which renames every flop of it. Mapped here first, each flop keeps its
# element's name.
memory -nowiden
