{
 "generated": "by eco/pos_clip/find_nets.py from release 1.3's routed netlist; do not edit",
 "lane0 above": [
  [
   "u_lane0/u_normalizer/_3022_",
   "+"
  ],
  [
   "u_lane0/u_normalizer/_3023_",
   "-"
  ],
  [
   "u_lane0/u_normalizer/net33857",
   "-"
  ]
 ],
 "lane0 below": [
  [
   "u_lane0/u_normalizer/_2990_",
   "-"
  ],
  [
   "u_lane0/u_normalizer/net33928",
   "-"
  ],
  [
   "u_lane0/u_normalizer/net33927",
   "-"
  ]
 ],
 "lane0 output clip mux": [
  "u_lane0/u_normalizer/_0018_",
  "u_lane0/u_normalizer/_2614_",
  "u_lane0/u_normalizer/_2607_"
 ],
 "lane0 output mask next": [
  [
   "u_lane0/_0663_",
   "-"
  ],
  [
   "u_lane0/net37660",
   "-"
  ]
 ],
 "lane1 above": [
  [
   "u_lane1/u_normalizer/_3028_",
   "+"
  ],
  [
   "u_lane1/u_normalizer/_3029_",
   "-"
  ],
  [
   "u_lane1/u_normalizer/net34006",
   "-"
  ]
 ],
 "lane1 below": [
  [
   "u_lane1/u_normalizer/_2996_",
   "-"
  ],
  [
   "u_lane1/u_normalizer/net33907",
   "-"
  ],
  [
   "u_lane1/u_normalizer/net33906",
   "-"
  ]
 ],
 "lane1 output clip mux": [
  "u_lane1/u_normalizer/_0018_",
  "u_lane1/u_normalizer/_2628_",
  "u_lane1/u_normalizer/_2621_"
 ],
 "lane1 output mask next": [
  [
   "u_lane1/_0677_",
   "-"
  ]
 ],
 "lane2 above": [
  [
   "u_lane2/u_normalizer/_3028_",
   "+"
  ],
  [
   "u_lane2/u_normalizer/_3029_",
   "-"
  ],
  [
   "u_lane2/u_normalizer/net33982",
   "-"
  ],
  [
   "u_lane2/u_normalizer/net33981",
   "-"
  ]
 ],
 "lane2 below": [
  [
   "u_lane2/u_normalizer/_2996_",
   "-"
  ],
  [
   "u_lane2/u_normalizer/net33893",
   "-"
  ],
  [
   "u_lane2/u_normalizer/net33892",
   "-"
  ]
 ],
 "lane2 output clip mux": [
  "u_lane2/u_normalizer/_0018_",
  "u_lane2/u_normalizer/_2628_",
  "u_lane2/u_normalizer/_2621_"
 ],
 "lane2 output mask next": [
  [
   "u_lane2/_0677_",
   "-"
  ],
  [
   "u_lane2/net44460",
   "-"
  ],
  [
   "u_lane2/net37564",
   "-"
  ]
 ],
 "lane3 above": [
  [
   "u_lane3/u_normalizer/_3028_",
   "+"
  ],
  [
   "u_lane3/u_normalizer/_3029_",
   "-"
  ],
  [
   "u_lane3/u_normalizer/net33963",
   "-"
  ]
 ],
 "lane3 below": [
  [
   "u_lane3/u_normalizer/_2996_",
   "-"
  ],
  [
   "u_lane3/u_normalizer/net33882",
   "-"
  ],
  [
   "u_lane3/u_normalizer/net33881",
   "-"
  ]
 ],
 "lane3 output clip mux": [
  "u_lane3/u_normalizer/_0018_",
  "u_lane3/u_normalizer/_2628_",
  "u_lane3/u_normalizer/_2621_"
 ],
 "lane3 output mask next": [
  [
   "u_lane3/_0677_",
   "-"
  ],
  [
   "u_lane3/net37530",
   "-"
  ]
 ],
 "regs": {
  "status_write": [
   "u_regs/_1858_"
  ],
  "enable_write": [
   "u_regs/_1887_",
   "u_regs/net34791",
   "u_regs/net34790"
  ],
  "id_address": [
   "u_regs/_0856_"
  ],
  "execute": [
   "u_regs/bus_state[6]"
  ],
  "status_address": [
   "u_regs/_0819_",
   "u_regs/net36830"
  ],
  "enable_address": [
   "u_regs/_0827_",
   "u_regs/net36829"
  ],
  "register_read": [
   "u_regs/_0668_",
   "u_regs/net36373",
   "u_regs/net36376",
   "u_regs/net36375",
   "u_regs/net36374",
   "u_regs/net36372"
  ],
  "rst": [
   "cfg_rst_n_sync",
   "u_regs/net38323",
   "u_regs/net38261",
   "u_regs/net38260",
   "u_regs/net38258",
   "u_regs/net38271",
   "u_regs/net38267",
   "u_regs/net38268",
   "u_regs/net38270",
   "u_regs/net38322",
   "u_regs/net38309",
   "u_regs/net38289",
   "u_regs/net38279",
   "u_regs/net38278",
   "u_regs/net38277",
   "u_regs/net38308",
   "u_regs/net38307",
   "u_regs/net38306",
   "u_regs/net38305",
   "u_regs/net38304",
   "u_regs/net38303",
   "u_regs/net38301",
   "u_regs/net38297",
   "u_regs/net38300",
   "u_regs/net38298",
   "u_regs/net38299",
   "u_regs/_1458_",
   "u_regs/net38274",
   "u_regs/net38296",
   "u_regs/net38293",
   "u_regs/net38290",
   "u_regs/net38294",
   "u_regs/net38292",
   "u_regs/net38273",
   "u_regs/net38272",
   "u_regs/net38288",
   "u_regs/net38280",
   "u_regs/net38259",
   "u_regs/net38266",
   "u_regs/net38269",
   "u_regs/net38321",
   "u_regs/net38310",
   "u_regs/net38265",
   "u_regs/net38264",
   "u_regs/net38312",
   "u_regs/net38311",
   "u_regs/net38320",
   "u_regs/net38319",
   "u_regs/_1663_",
   "u_regs/net38313",
   "u_regs/_1669_",
   "u_regs/net38263",
   "u_regs/net38262",
   "u_regs/net38317",
   "u_regs/net38316",
   "u_regs/net38314",
   "u_regs/_1831_",
   "u_regs/net38287",
   "u_regs/net38281",
   "u_regs/_1927_",
   "u_regs/net38315",
   "u_regs/_1945_",
   "u_regs/_1953_",
   "u_regs/net38318",
   "u_regs/_1973_",
   "u_regs/_1978_",
   "u_regs/net38291",
   "u_regs/net38286",
   "u_regs/net38282",
   "u_regs/net38295",
   "u_regs/_2017_",
   "u_regs/net38276",
   "u_regs/net38275",
   "u_regs/net38285",
   "u_regs/net38284",
   "u_regs/net38302",
   "u_regs/_2051_",
   "u_regs/net38283",
   "u_regs/_2080_",
   "u_regs/_2096_",
   "u_regs/_2137_",
   "u_regs/net38257"
  ],
  "rst_low": [
   "u_regs/_0485_",
   "u_regs/net37495",
   "u_regs/net37494",
   "u_regs/net37493",
   "u_regs/net37501",
   "u_regs/net37500",
   "u_regs/net37499",
   "u_regs/net37498",
   "u_regs/net37496",
   "u_regs/_1821_",
   "u_regs/net37497",
   "u_regs/_1992_",
   "u_regs/_1996_",
   "u_regs/_1997_"
  ],
  "execute_low": [
   "u_regs/_0545_"
  ]
 }
}