# A model whose first named port path at SS reads hundreds of ps better than
# it is: the read-back check must find that it no longer agrees with sign-off
1s/\t\(-\{0,1\}[0-9]*\)\.\([0-9]*\)$/\t999.\2/
