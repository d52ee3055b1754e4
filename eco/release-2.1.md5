24a1bf8d7666f792af73b598d75bc466  6_final.odb
a75068de7ed7cff364760aac2828bd05  6_final.gds
79d5f967bfb318b10a71bb748a013b03  6_final.v
