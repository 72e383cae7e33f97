c2a6e0acac35e05965cf984e6bfce243aa170980d5e44f3f6aab5b801b28bb6e  6_final.def
