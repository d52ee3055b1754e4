24a1bf8d7666f792af73b598d75bc466  6_final.odb
a91bc17da2951182f655ebea13bf1d8b  6_final.gds
79d5f967bfb318b10a71bb748a013b03  6_final.v
