"""Bit-exact model of the mosaic gateway: bitstream, sources and the gateway itself."""
