# partition settings of the 900 MHz grade, read after the 800 MHz ones
