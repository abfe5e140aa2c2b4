// Tones per channel, for the top and the hardened channel alike.
`ifndef CAL_TONES
`define CAL_TONES 4
`endif
