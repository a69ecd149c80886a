// Bank count per slice: 1 to 3, planned at 2
`define HELM_BANKS 2
