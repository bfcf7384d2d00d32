"""Bit-exact reference model of the Cocklebur-BDM demodulator."""
