720e7bf7656494b2ff9dfadc5e2f3729  6_final.odb
ba9c297067b908df3f29197867b74d1a  6_final.gds
0485388e4d46dea6ba3bf031ddf2e47a  6_final.v
