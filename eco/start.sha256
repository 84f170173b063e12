03fd56889a7c2bc80b835afd33c3d20401e416dca24539d3f8a285323bbe4119  build/pnr/eco.def
