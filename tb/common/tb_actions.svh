  // ACTION PROFILE
  // The host stages a profile in nine words. Words 5 to 8 sit behind COMMIT_STATUS.
  function automatic logic [15:0] profile_stage_address(input int word);
    return word < 5 ? REG_STAGE_PROFILE0 + 16'(4 * word) : REG_STAGE_PROFILE5 + 16'(4 * (word - 5));
  endfunction

  function automatic logic [PROFILE_W-1:0] profile_word(input action_set_t a);
    logic [PROFILE_W-1:0] p = '0;
    p[0]       = a.output_valid;
    p[3:1]     = a.out_port;
    p[4]       = a.drop;
    p[5]       = a.pop_vlan;
    p[6]       = a.push_vlan;
    p[7]       = a.pop_mpls;
    p[23:8]    = a.pop_mpls_type;
    p[24]      = a.push_mpls;
    p[25]      = a.dec_mpls_ttl;
    p[26]      = a.dec_nw_ttl;
    p[36:27]   = a.field_valid;
    p[48:37]   = a.values.vlan_vid;
    p[51:49]   = a.values.vlan_pcp;
    p[71:52]   = a.values.mpls_label;
    p[74:72]   = a.values.mpls_tc;
    p[81:80]   = a.ip_ecn;
    p[82]      = a.set_ecn;
    p[88:83]   = a.ip_dscp;
    p[89]      = a.set_dscp;
    p[137:90]  = a.values.eth_dst;
    p[185:138] = a.values.eth_src;
    p[217:186] = a.values.ip_src;
    p[249:218] = a.values.ip_dst;
    p[265:250] = a.values.l4_src;
    p[281:266] = a.values.l4_dst;
    return p;
  endfunction

  // SET-FIELD SLOTS
  // Each slot holds its value at its own width, so a value is set or merged by field type.
  function automatic action_set_t with_field(input action_set_t a, input field_e field, input logic [47:0] value);
    a.field_valid[field] = 1'b1;
    case (field)
      FIELD_ETH_DST:    a.values.eth_dst    = value;
      FIELD_ETH_SRC:    a.values.eth_src    = value;
      FIELD_VLAN_VID:   a.values.vlan_vid   = value[11:0];
      FIELD_VLAN_PCP:   a.values.vlan_pcp   = value[2:0];
      FIELD_MPLS_LABEL: a.values.mpls_label = value[19:0];
      FIELD_MPLS_TC:    a.values.mpls_tc    = value[2:0];
      FIELD_IP_SRC:     a.values.ip_src     = value[31:0];
      FIELD_IP_DST:     a.values.ip_dst     = value[31:0];
      FIELD_L4_SRC:     a.values.l4_src     = value[15:0];
      default:          a.values.l4_dst     = value[15:0];
    endcase
    return a;
  endfunction

  function automatic logic [47:0] field_value(input action_set_t a, input field_e field);
    case (field)
      FIELD_ETH_DST:    return a.values.eth_dst;
      FIELD_ETH_SRC:    return a.values.eth_src;
      FIELD_VLAN_VID:   return 48'(a.values.vlan_vid);
      FIELD_VLAN_PCP:   return 48'(a.values.vlan_pcp);
      FIELD_MPLS_LABEL: return 48'(a.values.mpls_label);
      FIELD_MPLS_TC:    return 48'(a.values.mpls_tc);
      FIELD_IP_SRC:     return 48'(a.values.ip_src);
      FIELD_IP_DST:     return 48'(a.values.ip_dst);
      FIELD_L4_SRC:     return 48'(a.values.l4_src);
      default:          return 48'(a.values.l4_dst);
    endcase
  endfunction

  function automatic string field_name(input int field);
    string names [NUM_FIELDS] = '{"ETH_DST", "ETH_SRC", "VLAN_VID", "VLAN_PCP", "MPLS_LABEL", "MPLS_TC", "IP_SRC",
                                   "IP_DST", "L4_SRC", "L4_DST"};
    return names[field];
  endfunction

  // PACKET RECORD
  // The ten set-field valid bits sit in four places of the record, bit t for field type t.
  function automatic logic [NUM_FIELDS-1:0] record_fields(input logic [TRACE_W-1:0] record);
    return {record[23], record[143:141], record[39], record[52:48]};
  endfunction
