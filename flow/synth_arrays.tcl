# Unpacked arrays as flops under their RTL names

# The memory passes inside synth merge the words of an array that is only
# read at constant or adjacent addresses into one wide register named after
# word 0. So the arrays are mapped to word flops here, before synth sees them.
select -set plain_flops {t:$dff}
memory_collect
memory_map
select -set word_flops {t:$dff} @plain_flops %d

# One net and one flop per bit. A word net that also reaches an output port
# would otherwise lose its name to the port once synth trims the word's
# constant bits.
splitnets @word_flops {%co:+[Q]} w:* %i
simplemap @word_flops
select -clear
