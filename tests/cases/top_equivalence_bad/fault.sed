s/\.Y(apb_prdata\[0\])/.Y(apb_prdata[@])/
s/\.Y(apb_prdata\[1\])/.Y(apb_prdata[0])/
s/\.Y(apb_prdata\[@\])/.Y(apb_prdata[1])/
