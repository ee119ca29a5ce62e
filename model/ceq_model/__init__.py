"""Bit-accurate model of the ceq channel tracker and banded equalizer."""
