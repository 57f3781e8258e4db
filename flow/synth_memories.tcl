# Register arrays become flops one word at a time, before synthesis widens them
# Merged into wider words, the flops would be named after the wide word, and the sign-off
# proof against the RTL could no longer pair them with their registers.
memory_collect
memory_map
opt_clean
