# Bit-exact detector model
