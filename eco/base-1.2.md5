5efe4498b0fad86cb48a4b7942226faa  build/pnr/bse_final.def
6ca22385656d27f30bbe00e17c431532  build/pnr/bse_final.v
