# settings that let signals climb onto M8, which carries power only
set signal_layers M2-M8
