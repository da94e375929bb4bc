"""Integer reference model of the comb synthesizer."""
