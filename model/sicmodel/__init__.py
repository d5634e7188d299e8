"""Bit-exact model of the canceller core, with a channel model and depth measures."""
