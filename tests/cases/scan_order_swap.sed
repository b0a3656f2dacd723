# two neighbours of chain 0 exchanged
3{h;d}
4{G}
